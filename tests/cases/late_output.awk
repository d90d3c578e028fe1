# Makes the bad input of the views' comparisons: every delay of pin cull_mask[0] 50 ps late.
# Usage: awk -f tests/cases/late_output.awk VIEW.lib > BAD.lib
/pin\(/ { inside = /pin\("cull_mask\[0\]"\)/ }
inside && /cell_(rise|fall)/ { arc = 1 }
inside && arc && /values\(/ { table = 1 }
table {
  line = $0
  out = ""
  while (match(line, /"[^"]*"/)) {
    count = split(substr(line, RSTART + 1, RLENGTH - 2), delays, ",")
    late = ""
    for (i = 1; i <= count; i++)
      late = late (i > 1 ? "," : "") sprintf("%.5f", delays[i] + 50)
    out = out substr(line, 1, RSTART - 1) "\"" late "\""
    line = substr(line, RSTART + RLENGTH)
  }
  $0 = out line
  if ($0 ~ /\);/) { table = 0; arc = 0 }
}
{ print }
