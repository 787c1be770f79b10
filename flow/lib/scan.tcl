# ==============================================================================
# scan.tcl
# Scan flop swap and clock gate test enables
# ==============================================================================

# Net of a port, found by name
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# Replaces every DFFHQN by the SDFH of the same drive and Vt, under the same
# name. SE goes to the scan enable, and SI to the flop's own output until the
# chains are stitched. scan_replace crashes on this platform and swapMaster
# refuses a master with more pins, so each flop is rebuilt in the database.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "$master_name has no scan twin"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}_scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    set output [[$scan findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${name}_qn]
      [$scan findITerm QN] connect $output
    }
    [$scan findITerm SI] connect $output
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr count
  }
  return $count
}

# Moves the SE pin of every clock gate from its tie cell to the scan enable,
# so that shift mode opens every gate, and removes the ties left unloaded
proc connect_gate_enables {scan_enable} {
  set block [ord::get_db_block]
  set enable [port_net $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set old [$pin getNet]
    $pin disconnect
    $pin connect $enable
    incr count
    if {$old eq "NULL" || [llength [$old getITerms]] > 1} continue
    foreach driver [$old getITerms] {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $old
  }
  return $count
}
