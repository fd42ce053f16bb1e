# Loaded nets without parasitics, from the timer's annotation report

# A driver without parasitics counts only where its net has a load, since the
# extraction leaves out nets that end at an unconnected output. A partly
# annotated net always counts. Returns the report and the count.
proc unannotated_loads {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set count 0
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated} $line -> - kind]} {
            set section [expr {$kind eq "" ? "none" : "partial"}]
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $section eq ""} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$section eq "partial" || $pin eq ""} {
            incr count
            continue
        }
        # The layout tool gives no net for an unconnected pin, openroad gives NULL.
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            incr count
        }
    }
    return [list $text $count]
}
