# Load check lines

set failures {}

# Print one check's line, and note its name where it failed
proc check {name passed figure} {
  puts [format "%-6s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  if {!$passed} {
    lappend ::failures $name
  }
}
