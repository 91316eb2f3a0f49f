# ==============================================================================
# scan_swap.tcl: plain flops replaced by their scan twins
# ==============================================================================

# scan_replace crashes on this platform, so the swap is done on the
# database. SDFH has the same QN output as DFFHQN, so the chains invert at
# every stage and the scan tests must allow for it.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_net [$block findNet $scan_enable_port]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $scan_enable_net
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set scan_name ""
    foreach {plain scan} $scan_flop_map {
        if {[string match "${plain}_*" $master_name]} {
            set scan_name [string map [list $plain $scan] $master_name]
            break
        }
    }
    if {$scan_name eq ""} {
        continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "no scan twin $scan_name for [$inst getName]"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable_net
    incr swapped
}

set unswapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match "SDF*" [$master getName]]
        && ![string match "ICG*" [$master getName]] && ![$master isBlock]} {
        lappend unswapped "[$inst getName] ([$master getName])"
    }
}
puts "scan swap: $swapped flops now scan flops"
if {$unswapped ne {}} {
    error "flops without a scan twin: [join [lrange $unswapped 0 9] {, }]"
}
