# laypnr's own settings, sourced by every layout stage once the design is open (FLOW_TOOL_SETTINGS)

# Engine top
if {$flow::level eq "uakari_pre"} {
    # Hold repair pads only the ends that miss its margin. By default it also pads ends that meet the margin
    # narrowly, which took 3,059 buffers for 152 failing ends (TNS -41 ps) in top-34's ECO stage.
    set flow::tool_hold_options {-hold_missed_only}

    # Repair does not buffer the nets over and into the partitions against crosstalk, which neither the
    # specification nor sign-off asks for. At top-35's global routes it put 3,404 buffers on 2,987 such nets.
    set_signoff_parts -noise_cures 0
}
