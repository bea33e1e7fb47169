# ---------------------------------------------------------------------------
# report_lib.tcl : report lines and verdicts of the own checks
# ---------------------------------------------------------------------------
# The report file is the global report, and the check exits 1 on any failure.
set failures {}
set lines {}

proc line {name value {note ""}} {
    lappend ::lines [string trimright [format "%-30s %12s  %s" $name $value $note]]
}

proc fail {text} {
    lappend ::failures $text
    lappend ::lines "FAIL $text"
}

proc finish {} {
    global report failures lines
    set file [open $report w]
    puts $file [join $lines \n]
    puts $file [format "%-30s %12s" result [expr {[llength $failures] ? "FAIL" : "PASS"}]]
    close $file
    puts [exec cat $report]
    exit [expr {[llength $failures] ? 1 : 0}]
}
