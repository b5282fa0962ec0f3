# Pass and fail lines of the project's own checks, counted for their summary line

set passed 0
set failed 0
proc judge {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "pass  $name: $detail"
    } else {
        incr failed
        puts "FAIL  $name: $detail"
    }
}
