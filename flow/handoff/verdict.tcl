# ============================================================================
#  verdict.tcl    Failure count and verdict of a read-back check
# ============================================================================

set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc verdict {view} {
    if {$::failures > 0} {
        exit 1
    }
    puts "PASS $view"
}
