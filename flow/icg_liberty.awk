# The kit's clock gates give their falling clock arc the condition
# "(ENA) + (!ENA * SE)". With scan_en held at 1 by case analysis OpenSTA
# then disables the gate's other clock arcs, so no register behind a gate
# gets a clock arrival in shift mode. The copy drops that condition, as the
# sign-off timer's copy of the library does.

/^[ \t]*cell[ \t]*\(/ {
  gate = ($0 ~ /\([ \t]*ICG/)
  gates += gate
}

gate && previous ~ /timing_type[ \t]*:[ \t]*combinational_fall;/ && $0 ~ /^[ \t]*when[ \t]*:[ \t]*"\(ENA\) \+ \(!ENA \* SE\)";/ {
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
    printf "%s: %d clock gates, %d conditions removed\n", FILENAME, gates, removed > "/dev/stderr"
    exit 1
  }
}
