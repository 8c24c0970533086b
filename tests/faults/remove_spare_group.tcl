# ============================================================================
# remove_spare_group.tcl
# Planted fault: one local group of spare cells removed
# ============================================================================

# Paths are relative, so that a copy of the project damages its own build
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set in_db  [setting FAULT_DB build/pnr/placed.odb]
set out_db [setting FAULT_OUT $in_db]
set group  pix0
read_db $in_db
set block [ord::get_db_block]

set doomed [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_${group}_* [$inst getName]]} {
        dict set doomed [$inst getName] $inst
    }
}
if {[dict size $doomed] == 0} {
    error "remove_spare_group: no spare_${group}_* cell in $in_db"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# The spares are dont_touch, and so are some of the nets they sit on, so each
# pin is freed for its edit and held again after it
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    if {$net ne "NULL"} {
        set net_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_held
    }
    $inst setDoNotTouch $held
}

# Net that feeds a removed flop's scan input, followed back past the other
# removed flops
proc chain_source {inst} {
    global doomed
    for {set depth 0} {$depth <= [dict size $doomed]} {incr depth} {
        set net [[$inst findITerm SCD] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![dict exists $doomed [[$driver getInst] getName]]} {
            return $net
        }
        set inst [$driver getInst]
    }
    error "remove_spare_group: the flops of $::group close a loop"
}

# Whatever a removed flop drove on its chain takes the flop's own source, so
# the chain closes over the gap
set bridged 0
dict for {name inst} $doomed {
    if {![string match spare_${group}_flop_* $name]} {
        continue
    }
    set source [chain_source $inst]
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        continue
    }
    if {[llength [$output getBTerms]] > 0} {
        error "remove_spare_group: $name drives a port"
    }
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $doomed [[$iterm getInst] getName]]} {
            reconnect $iterm $source
            incr bridged
        }
    }
}

# ----------------------------------------------------------------------------
# Removal
# ----------------------------------------------------------------------------
dict for {name inst} $doomed {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            reconnect $iterm NULL
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}

set own_nets {}
foreach net [$block getNets] {
    if {[string match spare_${group}_* [$net getName]]} {
        lappend own_nets $net
    }
}
foreach net $own_nets {
    if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
        error "remove_spare_group: [$net getName] still has pins"
    }
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
}

write_db $out_db
puts "remove_spare_group: [dict size $doomed] cells and [llength $own_nets] nets of group $group removed,\
    $bridged chain pins bridged, into $out_db"
