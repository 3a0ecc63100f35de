# ==============================================================================
# timing.tcl    Extraction at the sign-off corners and slack summaries
# ==============================================================================

# The kit's extraction rules are nominal. Sign-off scales their capacitance by
# 1.12 at the slow corner and by 0.88 at the fast one, so each corner reads a
# copy of the SPEF whose capacitance unit is scaled by as much.
proc read_corner_parasitics {rules folder corners} {
    file mkdir $folder
    extract_parasitics -ext_model_file $rules
    write_spef $folder/nominal.spef
    foreach corner $corners {
        set scale  [dict get {slow 1.12 fast 0.88} $corner]
        set input  [open $folder/nominal.spef]
        set output [open $folder/$corner.spef w]
        set scaled 0
        while {[gets $input line] >= 0} {
            if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
                set line "*C_UNIT $scale PF"
                incr scaled
            }
            puts $output $line
        }
        close $input
        close $output
        if {$scaled != 1} {
            error "read_corner_parasitics: $folder/nominal.spef has no capacitance unit of 1 PF to scale"
        }
        read_spef -corner $corner $folder/$corner.spef
    }
    file delete $folder/nominal.spef
}

# Worst slack, failing endpoints and their total at one corner, from the
# endpoint lists of report_checks (kept in FILE.worst and FILE.failing)
proc slack_summary {side corner file} {
    report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end -digits 3 > $file.worst
    report_checks -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 0 -format end -digits 3 > $file.failing
    set worst ""
    set count 0
    set total 0.0
    foreach {name limit} {worst 1e9 failing 0} {
        set stream [open $file.$name]
        while {[gets $stream line] >= 0} {
            if {![regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack] || $slack >= $limit} {
                continue
            }
            if {$name eq "worst"} {
                set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
            } else {
                incr count
                set total [expr {$total + $slack}]
            }
        }
        close $stream
    }
    if {$worst eq ""} {
        error "slack_summary: no $side path at $corner in $file.worst"
    }
    list $worst $count $total
}
