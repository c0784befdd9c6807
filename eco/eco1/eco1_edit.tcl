# ----------------------------------------------------------------------------
# eco1_edit.tcl  Logic, spares and rewiring of the drain ECO
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] eco1_procs.tcl]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Logic to change
# ----------------------------------------------------------------------------
# Flop names are the RTL's. The memory takeover flop keeps its name and its
# fan-out; a spare flop becomes the request.
set active_flop   [find_inst mbist_active_reg]
set enable_flop   [find_inst u_mbist.mbist_en_synced_reg]
set running_flop  [find_inst u_mbist.running_reg]
set done_flop     [find_inst mbist_done_reg]
set fail_flop     [find_inst mbist_fail_reg]
set accept_flop   [find_inst accept_enable_reg]
set ready_flop    [find_inst s_axis_tready_reg]
set sweep_flop    [find_inst sweeping_reg]
set stage_flop    [find_inst u_builder.stage_full_reg]
set response_flop [find_inst response_valid_reg]
set free_flop     [find_inst {u_log.free_count[7]_reg}]
set beat_flops {}
foreach bit {0 1 2 3} {
    lappend beat_flops [find_inst "u_log.beats_ahead\[$bit\]_reg"]
}

set active_tree [flop_tree $active_flop]
set enable_tree [flop_tree $enable_flop]
set sweep_tree  [flop_tree $sweep_flop]

# Takeover flop input: NOR of the synchronized request's QN and the reset
set enable_live [pin_net $active_flop D]
lassign [source_gate [$active_flop findITerm D]] live_gate parity
if {$parity != 0 || [llength [pins_from_tree $live_gate $enable_tree 0]] != 1} {
    eco1_fail "[$live_gate getName] does not read the synchronized request as expected"
}

# Run start: OA21 of ~active, the running hold term and the live request
lassign [source_gate [$running_flop findITerm D]] running_gate parity
set running_pin [one_pin [pins_from_tree $running_gate $active_tree 0] "running input from ~active"]

# Flag clear: the one other reader of the synchronized request, an OAI21
# of active, the request's QN and the reset that feeds done and fail. It
# reads the request register instead after the change.
set clear_gate "NULL"
foreach reader [tree_readers $enable_tree] {
    if {[$reader getName] ne [$live_gate getName]} {
        if {$clear_gate ne "NULL"} {
            eco1_fail "the synchronized request has more than two readers"
        }
        set clear_gate $reader
    }
}
if {$clear_gate eq "NULL"} {
    eco1_fail "no flag clear gate found"
}
set clear_pin [one_pin [pins_from_tree $clear_gate $active_tree 1] "flag clear input from active"]
set clear_net [[output_iterm $clear_gate] getNet]
foreach flop [list $done_flop $fail_flop] {
    lassign [source_gate [$flop findITerm D]] gate parity
    set reads 0
    foreach iterm [signal_inputs $gate] {
        if {[[$iterm getNet] getName] eq [$clear_net getName]} {
            set reads 1
        }
    }
    if {!$reads} {
        eco1_fail "[$flop getName] is not cleared through [$clear_gate getName]"
    }
}

# Ingress block: the AND3 before accept_enable reads ~active & ~sweeping
# from a gate that the counter store shares, so only its own pin moves.
lassign [source_gate [$accept_flop findITerm D]] accept_gate parity
set accept_pin "NULL"
foreach iterm [signal_inputs $accept_gate] {
    lassign [source_gate $iterm] gate parity
    if {[llength [pins_from_tree $gate $active_tree 0]] == 1 && [llength [pins_from_tree $gate $sweep_tree 0]] == 1} {
        set accept_pin $iterm
        set accept_shared $gate
    }
}
if {$accept_pin eq "NULL"} {
    eco1_fail "no ingress block input found on [$accept_gate getName]"
}

# True takeover state, as the flag clear reads it
set active_net [$clear_pin getNet]

foreach {label inst} [list live $live_gate running $running_gate clear $clear_gate accept $accept_gate shared $accept_shared] {
    puts [format "KATUN eco1 logic %-8s %-12s %-26s at %.1f %.1f" $label [$inst getName] [[$inst getMaster] getName] {*}[inst_centre $inst]]
}
puts "KATUN eco1 pins running [$running_gate getName]/[[$running_pin getMTerm] getName] clear [$clear_gate getName]/[[$clear_pin getMTerm] getName] accept [$accept_gate getName]/[[$accept_pin getMTerm] getName]"

# ----------------------------------------------------------------------------
# Scan link for the request flop
# ----------------------------------------------------------------------------
# The request flop is put on a chain in front of the nearest chain flop:
# it takes that flop's scan input, and its QN becomes that flop's scan
# input, so each side of the link stays short.
proc chain_flop_near {point skip} {
    set best "NULL"
    set best_distance 1e9
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match {SDFH*} [[$inst getMaster] getName]] || [string match {spare_c*} [$inst getName]]} {
            continue
        }
        if {[lsearch -exact $skip [$inst getName]] >= 0} {
            continue
        }
        set si [[$inst findITerm SI] getNet]
        if {$si eq "NULL" || [string match {spare_c*_low} [$si getName]]} {
            continue
        }
        set d [distance [inst_centre $inst] $point]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Spare plan
# ----------------------------------------------------------------------------
# Gates are taken in order, each the free spare of its kind nearest to the
# mean place of the cells that it joins, so a gate that joins new gates
# follows them.
set ::eco1_taken [dict create]
set ::eco1_touched [dict create]
set ::eco1_held [dict create]

set source_nets [dict create \
    accept_n   [pin_net $accept_flop QN] \
    tready_n   [pin_net $ready_flop QN] \
    stage_n    [pin_net $stage_flop QN] \
    response_n [pin_net $response_flop QN] \
    beat0_n    [pin_net [lindex $beat_flops 0] QN] \
    beat1_n    [pin_net [lindex $beat_flops 1] QN] \
    beat2_n    [pin_net [lindex $beat_flops 2] QN] \
    beat3_n    [pin_net [lindex $beat_flops 3] QN] \
    free_n     [pin_net $free_flop QN] \
    sweep_n    [pin_net $sweep_flop QN] \
    active     $active_net \
    live       $enable_live]

# name  kind  inputs (pin source)  moved loads
set plan {
    request     flop  {D live}                      {}
    closed      nand2 {A accept_n B tready_n}       {}
    sent        nand2 {A stage_n B response_n}      {}
    beats_low   nand2 {A beat0_n B beat1_n}         {}
    beats_high  nand2 {A beat2_n B beat3_n}         {}
    log_free    nor2  {A free_n B request}          {}
    quiet       nor2  {A closed B sent}             {}
    no_beats    nor2  {A beats_low B beats_high}    {}
    held_n      nand2 {A quiet B no_beats}          {}
    log_busy    inv   {A log_free}                  {}
    empty       nor2  {A held_n B log_busy}         {}
    empty_n     inv   {A empty}                     {}
    start       nor2  {A active B empty_n}          running
    requested   inv   {A request}                   clear
    take_n      oai21 {A1 empty A2 active B live}   {}
    take        inv   {A take_n}                    takeover
    open_n      nand2 {A request B sweep_n}         {}
    open        inv   {A open_n}                    accept
}
set masters [dict create flop SDFHx1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R \
                         inv INVx1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R]
set load_pins [dict create running $running_pin clear $clear_pin takeover [$active_flop findITerm D] accept $accept_pin]

set placed [dict create]
set spare_of [dict create]
foreach {name kind inputs load} $plan {
    set points {}
    foreach {pin source} $inputs {
        if {[dict exists $placed $source]} {
            lappend points [dict get $placed $source]
        } else {
            lappend points [driver_centre [dict get $source_nets $source]]
        }
    }
    if {$load ne ""} {
        lappend points [inst_centre [[dict get $load_pins $load] getInst]]
    }
    if {$name eq "request"} {
        lappend points [inst_centre $accept_gate]
    }
    set target [mean_point $points]
    lassign [nearest_spare [dict get $masters $kind] $target] spare gap
    dict set placed $name [inst_centre $spare]
    dict set spare_of $name $spare
    puts [format "KATUN eco1 spare %-10s %-26s %-24s %6.1f um from %.1f %.1f" $name [$spare getName] \
              [[$spare getMaster] getName] $gap {*}$target]
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------
set outputs [dict create]
foreach {name kind inputs load} $plan {
    set spare [dict get $spare_of $name]
    release_spare $spare
    set out [expr {$kind eq "flop" ? [$spare findITerm QN] : [output_iterm $spare]}]
    set net [new_net eco1_$name]
    $out connect $net
    dict set outputs $name $net
}
foreach {name kind inputs load} $plan {
    set spare [dict get $spare_of $name]
    foreach {pin source} $inputs {
        set net [expr {[dict exists $outputs $source] ? [dict get $outputs $source] : [dict get $source_nets $source]}]
        move_pin [$spare findITerm $pin] $net
    }
    if {$load ne ""} {
        move_pin [dict get $load_pins $load] [dict get $outputs $name]
    }
}

set request_flop [dict get $spare_of request]
set next_flop [chain_flop_near [inst_centre $request_flop] {}]
if {$next_flop eq "NULL"} {
    eco1_fail "no chain flop found for the request flop"
}
set chain_net [pin_net $next_flop SI]
move_pin [$request_flop findITerm SE] [pin_net $next_flop SE]
puts [format "KATUN eco1 scan request flop in front of %s, %.1f um away, scan input net %s" \
          [$next_flop getName] [distance [inst_centre $request_flop] [inst_centre $next_flop]] [$chain_net getName]]

# Hold on the new scan links
# With direct links the first route left 3.5 ps of hold at FF into the
# neighbour's SI and 6.4 ps into the request flop's, under the 10 ps
# margin, so each link runs through a spare buffer.
foreach {name source sink} [list scan_in $chain_net [$request_flop findITerm SI] \
                                 scan_out [dict get $outputs request] [$next_flop findITerm SI]] {
    lassign [nearest_spare BUFx2_ASAP7_75t_R [inst_centre [$sink getInst]]] buffer gap
    release_spare $buffer
    move_pin [$buffer findITerm A] $source
    set net [new_net eco1_$name]
    [$buffer findITerm Y] connect $net
    move_pin $sink $net
    puts [format "KATUN eco1 spare %-10s %-26s %-24s %6.1f um from %s" $name [$buffer getName] \
              [[$buffer getMaster] getName] $gap [[$sink getInst] getName]]
}
hold_tie_nets

set touched [lsort [dict keys $::eco1_touched]]
puts "KATUN eco1 nets_changed [llength $touched]"
foreach name $touched {
    puts "KATUN eco1 net $name"
}
