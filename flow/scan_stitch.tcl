# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# ============================================================================

# Sourced by place.tcl between global and detailed placement, with block,
# dbu and results_dir set.

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Chains 0 to 6 shift on clk and chain 7 on reg_clk
set chain_clocks {clk clk clk clk clk clk clk reg_clk}

# Even numbers of bands to try per chain, so that both ends stay east
set band_counts     {2 4 6 8}
set untangle_window 60

# The first stage of each synchronizer (u_regs.u_req_sync.stage1$_DFF_PP0_,
# for example) must feed its second stage and nothing else, so the two stay
# neighbours on a chain
set first_stage_pattern {\.stage1(\\\[[0-9]+\\\])?\$}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Clock port behind a clock pin, traced back through clock gates and buffers
set clock_roots {}
proc clock_root {net} {
    global clock_roots
    set start [$net getName]
    if {[dict exists $clock_roots $start]} {
        return [dict get $clock_roots $start]
    }
    set root ""
    for {set depth 0} {$depth < 32} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set root [[lindex $bterms 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst getFirstInput]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    dict set clock_roots $start $root
    return $root
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc port_centre {name} {
    global block dbu
    set box [[$block findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# A unit is a location and the flops placed there in chain order. The wire
# runs from the scan input port through every unit to the scan output port.
proc chain_wire {units in_port out_port} {
    set length 0.0
    set last $in_port
    foreach unit $units {
        set length [expr {$length + [distance $last [lrange $unit 0 1]]}]
        set last [lrange $unit 0 1]
    }
    expr {$length + [distance $last $out_port]}
}

# Serpentine over an even number of bands of equal count, lowest band first
# and from east to west, so that the chain starts and ends at the east side
proc serpentine {units bands} {
    set units [lsort -real -index 1 $units]
    set count [llength $units]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$band * $count / $bands}]
        set last  [expr {($band + 1) * $count / $bands - 1}]
        set row [lsort -real -index 0 [lrange $units $first $last]]
        if {$band % 2 == 0} {
            set row [lreverse $row]
        }
        lappend order {*}$row
    }
    return $order
}

# Windowed 2-opt: a stretch of up to window units is reversed wherever that
# shortens the chain, with the port ends held
proc untangle {units in_port out_port window} {
    set points [list $in_port {*}[lmap unit $units {lrange $unit 0 1}] $out_port]
    set order  [list {} {*}$units {}]
    set last   [expr {[llength $points] - 2}]
    for {set pass 0} {$pass < 50} {incr pass} {
        set improved 0
        for {set i 1} {$i < $last} {incr i} {
            lassign [lindex $points [expr {$i - 1}]] ax ay
            lassign [lindex $points $i] bx by
            set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
            set stop [expr {min($last, $i + $window)}]
            for {set j [expr {$i + 1}]} {$j <= $stop} {incr j} {
                lassign [lindex $points $j] cx cy
                lassign [lindex $points [expr {$j + 1}]] dx dy
                set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy)
                                - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
                if {$gain > 1e-3} {
                    set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
                    set order  [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
                    lassign [lindex $points $i] bx by
                    set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    lrange $order 1 end-1
}

# Tie cell left with no load once its scan data pin has moved
proc drop_idle_tie {net} {
    if {$net eq "NULL"} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_[string tolower $pin]"]
        $iterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
set domain_flops {}
set first_stages {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm SCD] eq "NULL"} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
    if {$root ni $chain_clocks} {
        error "scan_stitch: [$inst getName] is clocked from '$root', which owns no chain"
    }
    dict lappend domain_flops $root $inst
    if {[regexp $first_stage_pattern [$inst getName]]} {
        lappend first_stages $inst
    }
}

# Each first stage travels with the flop that it feeds
set followers {}
foreach inst $first_stages {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D" ||
        [[[[lindex $loads 0] getInst] getMaster] findMTerm SCD] eq "NULL"} {
        error "scan_stitch: first stage [$inst getName] does not feed one scan flop alone"
    }
    set follower [[lindex $loads 0] getInst]
    dict set followers [$inst getName] $follower
}
set follower_names [lmap follower [dict values $followers] {$follower getName}]

# ----------------------------------------------------------------------------
# Chain membership and order
# ----------------------------------------------------------------------------
# The clk flops are cut by height into seven bands of equal count, and each
# chain takes one band
set chain_units {}
dict for {clock flops} $domain_flops {
    set units {}
    foreach inst $flops {
        set name [$inst getName]
        if {$name in $follower_names} {
            continue
        }
        set unit [list {*}[centre $inst] $inst]
        if {[dict exists $followers $name]} {
            lappend unit [dict get $followers $name]
        }
        lappend units $unit
    }
    set units [lsort -real -index 1 $units]

    set chains   [lsearch -all $chain_clocks $clock]
    set total    [llength $flops]
    set position 0
    set placed   0
    foreach chain $chains {
        set share  [expr {[lsearch $chains $chain] + 1}]
        set target [expr {round(double($total) * $share / [llength $chains])}]
        set members {}
        while {$position < [llength $units] && $placed < $target} {
            set unit [lindex $units $position]
            lappend members $unit
            incr placed [expr {[llength $unit] - 2}]
            incr position
        }
        dict set chain_units $chain $members
    }
}

set report [open $results_dir/scan_chains.txt w]
puts $report [format "# %-5s %-8s %6s %10s %5s" chain clock flops wire_um bands]
set order_file [open $results_dir/scan_order.txt w]
puts $order_file "# chain position instance"
set wire_total 0.0
set chain_summary {}

for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set in_port  [port_centre "scan_in\[$chain\]"]
    set out_port [port_centre "scan_out\[$chain\]"]
    set units [dict get $chain_units $chain]

    set best ""
    foreach bands $band_counts {
        if {$bands > [llength $units]} {
            continue
        }
        foreach order [list [serpentine $units $bands] [lreverse [serpentine $units $bands]]] {
            set wire [chain_wire $order $in_port $out_port]
            if {$best eq "" || $wire < [lindex $best 0]} {
                set best [list $wire $bands $order]
            }
        }
    }
    lassign $best serpentine_wire bands order
    set order [untangle $order $in_port $out_port $untangle_window]

    # A spare flop's clock is off in func, so no chain ends on one: the last
    # other flop of the chain moves behind the spares at its end
    set last [llength $order]
    while {$last > 0 && [string match spare_* [[lindex [lindex $order [expr {$last - 1}]] 2] getName]]} {
        incr last -1
    }
    if {$last > 0 && $last < [llength $order]} {
        set unit [lindex $order [expr {$last - 1}]]
        set order [concat [lreplace $order [expr {$last - 1}] [expr {$last - 1}]] [list $unit]]
    }
    set wire  [chain_wire $order $in_port $out_port]

    # Rewire
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    foreach unit $order {
        foreach inst [lrange $unit 2 end] {
            set scan_data [$inst findITerm SCD]
            set old [$scan_data getNet]
            if {$old ne "NULL"} {
                $scan_data disconnect
                drop_idle_tie $old
            }
            $scan_data connect $previous
            set previous [output_net $inst Q]
            puts $order_file "$chain $length [$inst getName]"
            incr length
        }
    }

    # The RTL ties each scan output low through a buffer, whose input now
    # takes the last flop of the chain
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$out_net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        error "scan_stitch: scan_out\[$chain\] is not driven by a buffer"
    }
    set buffer_input [[$driver getInst] getFirstInput]
    set old [$buffer_input getNet]
    $buffer_input disconnect
    drop_idle_tie $old
    $buffer_input connect $previous

    set wire_total [expr {$wire_total + $wire}]
    puts $report [format "  %-5d %-8s %6d %10.0f %5d" $chain [lindex $chain_clocks $chain] $length $wire $bands]
    lappend chain_summary [format "scan chain %d on %-7s %5d flops  %8.0f um of chain wire (%.0f um as %d bands)" \
        $chain [lindex $chain_clocks $chain] $length $wire $serpentine_wire $bands]
}
close $order_file
close $report

# Every scan data pin now follows a flop or a scan input port
set loose 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm SCD] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
            incr loose
        }
    }
}
if {$loose > 0} {
    error "scan_stitch: $loose scan data pins are tied or open"
}
# Each first stage still feeds its second stage alone, on D and SCD
dict for {name follower} $followers {
    foreach iterm [[[[$block findInst $name] findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $follower} {
            error "scan_stitch: first stage $name also feeds [[$iterm getInst] getName]"
        }
    }
}

lappend chain_summary [format "scan chains: %.0f um of chain wire in all" $wire_total]
