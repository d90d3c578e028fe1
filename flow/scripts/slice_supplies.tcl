# Buffers and ties added since the grid was built join VDD and VSS by the
# connection rules stored with it.
global_connect
