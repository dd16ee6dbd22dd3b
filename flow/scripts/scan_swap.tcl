# ============================================================================
# scan_swap.tcl : every flop swapped for its scan twin
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
    utl::error FLW 921 "the design has no connected scan_en port"
}
set scan_en [$scan_en_port getNet]

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

# DFFHQN and DFFLQN keep their QN output. DFFHQx4 and DFFLQx4 have Q, and
# their twins only QN, so those get an inverter behind them.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
        return [list SDF${edge}x${drive}_ASAP7_75t_$flavour 0]
    }
    if {[regexp {^DFF([HL])Qx4_ASAP7_75t_(\w+)$} $master_name -> edge flavour]} {
        return [list SDF${edge}x4_ASAP7_75t_$flavour 1]
    }
    return {}
}

set swapped 0
set inverted 0
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![string match DFF* $master_name]} {
        continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
        lappend refused "[$inst getName] ($master_name)"
        continue
    }
    lassign $twin twin_name needs_inverter
    set twin_master [$db findMaster $twin_name]
    if {$twin_master eq "NULL"} {
        utl::error FLW 922 "scan twin $twin_name of $master_name is not in the libraries"
    }

    # The instance is rebuilt under its own name, because the twin has more
    # pins than the plain flop and swapMaster refuses that.
    set name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend links [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin_master $name]

    foreach {pin net} $links {
        if {$needs_inverter && $pin eq "Q"} {
            set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] ${name}_qn_inv]
            set qn_net [odb::dbNet_create $block ${name}_qn]
            [$scan_inst findITerm QN] connect $qn_net
            [$inverter findITerm A] connect $qn_net
            [$inverter findITerm Y] connect $net
            incr inverted
        } else {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}

# Asynchronous-reset flops have no scan twin in the library.
if {[llength $refused] > 0} {
    utl::error FLW 923 "[llength $refused] flops have no scan twin, such as [lindex $refused 0]"
}
puts "scan: $swapped flops swapped for scan twins, $inverted of them with an output inverter"
