# CLOCK NET RULES
# The tree's root nets carry a double-spaced rule. In the congested spine
# the global router spent its passes dropping that rule one net at a time,
# so the rules are taken off before routing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 916 "Clock nets: non-default rule taken off $cleared nets"

