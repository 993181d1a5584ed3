# ARRIVAL AND SLACK AT A PIN

# Both return an empty string where no path reaches the pin.
proc arrival {pin edge side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
    if {$path eq "NULL"} {
        return ""
    }
    set value [sta::time_sta_ui [$path arrival]]
    return [expr {abs($value) < 1e6 ? $value : ""}]
}

proc slack {pin edge side} {
    set value [get_property $pin slack_${side}_$edge]
    return [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : ""}]
}

# The latest arrival at an input's loads that meets setup and the earliest that meets hold
proc required_times {loads edge} {
    set late_limit ""
    set early_limit ""
    foreach pin $loads {
        set late [arrival $pin $edge max]
        set late_slack [slack $pin $edge max]
        set early [arrival $pin $edge min]
        set early_slack [slack $pin $edge min]
        if {$late ne "" && $late_slack ne ""} {
            set value [expr {$late + $late_slack}]
            set late_limit [expr {$late_limit eq "" ? $value : min($late_limit, $value)}]
        }
        if {$early ne "" && $early_slack ne ""} {
            set value [expr {$early - $early_slack}]
            set early_limit [expr {$early_limit eq "" ? $value : max($early_limit, $value)}]
        }
    }
    return [list $late_limit $early_limit]
}
