# ----------------------------------------------------------------------------
# gate_arcs.awk: clock gate fall arcs without their condition
# ----------------------------------------------------------------------------

# Drops the enabled fall arc's when line, (ENA) + (!ENA * SE), in each
# clock gate cell, and fails unless each clock gate loses exactly one
/^[ \t]*cell[ \t]*\(/ {
  gate = ($0 ~ /ICG/)
  if (gate)
    gates++
}

gate && previous ~ /timing_type[ \t]*:[ \t]*combinational_fall;/ && /^[ \t]*when[ \t]*:[ \t]*"\(ENA\) \+ \(!ENA \* SE\)";/ {
  removed++
  previous = $0
  next
}

{
  print
  previous = $0
}

END {
  if (gates == 0 || removed != gates) {
    printf "gate_arcs.awk: %d clock gate cells, %d conditions taken out\n", gates, removed > "/dev/stderr"
    exit 1
  }
}
