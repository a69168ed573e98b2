# Wire delay of a net, shared by the RC correlation check and its breakdown

# Largest wire delay from the driver to any load, keyed by the net's name without escapes.
# Block ports count as drivers and loads too, so nets to and from the boundary are measured.
proc wire_delays {nets} {
    set delays {}
    foreach net $nets {
        set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
            [get_ports -quiet -of_objects $net -filter "direction == input"]]
        if {[llength $drivers] != 1} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        set worst ""
        foreach load $loads {
            foreach edge [get_timing_edges -from $drivers -to $load] {
                foreach property {delay_max_rise delay_max_fall} {
                    set delay [get_property $edge $property]
                    if {$worst eq "" || $delay > $worst} {
                        set worst $delay
                    }
                }
            }
        }
        if {$worst ne ""} {
            dict set delays [string map {\\ ""} [get_full_name $net]] $worst
        }
    }
    return $delays
}
