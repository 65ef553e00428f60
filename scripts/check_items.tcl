# Pass and fail lines of the project's own checks

proc check {name ok detail} {
  incr ::checks
  if {$ok} {
    puts "pass  $name"
  } else {
    incr ::failures
    puts "FAIL  $name: $detail"
  }
}

proc um {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}
