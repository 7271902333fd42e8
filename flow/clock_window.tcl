# Clock arrivals as flat timing measures them, for the top's ECO and trim
# stages: the midway between early and late rise arrival at a pin, and a
# partition's flops as a window after its clk pin.

# Midway between early and late rise arrival of a clock at a pin, in ps
proc mid_arrival {pin scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 $pin
    set report [sta::redirect_string_end]
    foreach line [split $report \n] {
        if {[regexp {^\s*\((\S+) \^\) r (\S+):(\S+) f} $line -> clock early late]
            && [string is double -strict $early] && [string is double -strict $late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    error "no rise arrival at [get_full_name $pin] in scene $scene"
}

proc iterm_mid {iterm scene} {
    return [mid_arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $scene]
}

# Partition flops' midway latency after the clk pin, lowest and highest,
# from the latency file that the view's session writes (flow/abstract.tcl)
proc view_window {path} {
    set file [open $path]
    set text [read $file]
    close $file
    foreach kind {late early} {
        if {![regexp "$kind min (\[0-9.\]+) median \[0-9.\]+ max (\[0-9.\]+)" $text -> low($kind) high($kind)]} {
            error "no $kind flop latency in $path"
        }
    }
    return [list [expr {($low(late) + $low(early)) / 2.0}] [expr {($high(late) + $high(early)) / 2.0}]]
}

# Spread of clk across the hierarchy at one scene: every top flop on clk and
# each partition's window after its clk pin. Returns the earliest and latest
# time and the pins that set them.
proc clk_spread {scene window} {
    lassign $window low high
    set earliest Inf
    set latest -Inf
    set first ""
    set last ""
    foreach pin [all_registers -clock_pins -clock clk] {
        if {![regexp {^(SDF|DFF)} [[[$pin instance] cell] name]]} continue
        set time [mid_arrival $pin $scene]
        if {$time < $earliest} { set earliest $time; set first [get_full_name $pin] }
        if {$time > $latest} { set latest $time; set last [get_full_name $pin] }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "csi_partition"} continue
        set time [iterm_mid [$inst findITerm clk] $scene]
        if {$time + $low < $earliest} { set earliest [expr {$time + $low}]; set first "[$inst getName] flops" }
        if {$time + $high > $latest} { set latest [expr {$time + $high}]; set last "[$inst getName] flops" }
    }
    return [list $earliest $latest $first $last]
}
