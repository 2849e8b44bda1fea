# Rows of signoff/pending that name the project's own checks
# A row is a key and its reason. A check whose key is listed reports its miss as open, with the row's reason,
# and does not fail; PENDING names another list, and /dev/null none (the fault targets).
proc pending_reason {key} {
    set list [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
    if {![file readable $list]} { return "" }
    set file [open $list]
    set rows [split [read $file] "\n"]
    close $file
    foreach row $rows {
        if {[regexp {^\s*(\S+)\s+(.*\S)\s*$} $row -> name reason] && $name eq $key} { return $reason }
    }
    return ""
}
