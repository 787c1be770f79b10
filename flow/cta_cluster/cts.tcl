# ==============================================================================
# cts.tcl
# Cluster constraints and timing repair after the clock tree
# ==============================================================================

source $::env(PROJECT_DIR)/flow/lib/floorplan.tcl

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------

# Clock pins below a clock net, through the tree's buffers and inverters.
# A clock gate's own pin is a sink, and its gated branch is left out.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      # The tree's dummy loads have no output net.
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[clock_sinks $output]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc register_pins {sinks} {
  lmap iterm $sinks {
    set master [[[$iterm getInst] getMaster] getName]
    expr {[regexp {^(SDF|DFF|DLL|DHL)} $master] ? $iterm : [continue]}
  }
}

# Clock buffers below a net
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found $inst
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[tree_buffers $output]
      }
    }
  }
  return $found
}

proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {![string is double -strict $value] || !($value > -1e6 && $value < 1e6)} continue
    set sum [expr {$sum + $value}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  return [expr {$sum / $count}]
}

set block   [ord::get_db_block]
set divider [$block findInst u_clk_div.u_gate]

# ------------------------------------------------------------------------------
# Divider gate
# ------------------------------------------------------------------------------

# The tree builder copies the divider's gate when it splits the gate's loads
# between its macro and register trees. clk_axi is defined on that one gate,
# so every copy's loads are moved back onto it.
set target [[$divider findITerm GCLK] getNet]
foreach inst [$block getInsts] {
  if {![string match "clone_*_u_clk_div.u_gate" [$inst getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $target
  }
  puts "divider gate copy [$inst getName] merged"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# The sinks below a clock net, through its tree, hung on one BUFx12 at their
# mean position instead, and the net's driver moved there if it is a gate
proc flatten_net {target name {gate ""}} {
  set block [ord::get_db_block]
  set sinks [clock_sinks $target]
  set buffers [tree_buffers $target]
  set nets [lsort -unique [lmap inst $buffers {
    set output [[$inst getFirstOutput] getNet]
    expr {$output eq "NULL" ? [continue] : $output}
  }]]
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  [$driver findITerm A] connect $target
  set net [odb::dbNet_create $block ${name}_y]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm connect $net
  }
  set x [expr {int($sum_x / [llength $sinks])}]
  set y [expr {int($sum_y / [llength $sinks])}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  if {$gate ne ""} {
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
  puts "$name: [llength $sinks] sinks on one driver, [llength $buffers] tree buffers removed"
  return $net
}

# The copy's branch was built where the copy stood, and the builder's own
# balancing strung 15 BUFx24 behind the gate, whose output then slewed at
# 474 ps, and the gated groups below it arrived 500 ps after the others. The
# clk_axi domain, all in the west strip, is flattened: its registers and
# gates hang on one BUFx12 among them, and each gate's registers on one more.
# The builder's copies of these gates stood in the crossbar strip, 300 ps
# down the wire, so every gate moves beside its registers.
set axi_net [flatten_net $target clk_axi_driver]
set axi_gates {}
foreach iterm [$axi_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    flatten_net [[$inst findITerm GCLK] getNet] gate_clock_driver_[$inst getName] $inst
    lappend axi_gates $inst
  }
}

# The ungated clk_axi registers get a BUFx12 of their own, which is delayed
# later to bring them level with the gated ones.
set direct [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clk_axi_direct]
set direct_net [odb::dbNet_create $block clk_axi_direct_y]
$direct_net setSigType CLOCK
foreach iterm [register_pins [$axi_net getITerms]] {
  $iterm disconnect
  $iterm connect $direct_net
}
[$direct findITerm A] connect $axi_net
[$direct findITerm Y] connect $direct_net
$direct setLocation {*}[[[ord::get_db_block] findInst clk_axi_driver] getLocation]
$direct setPlacementStatus PLACED

# ------------------------------------------------------------------------------
# Early sinks
# ------------------------------------------------------------------------------

set delay_step 32.0
set root_net   [[$block findBTerm clk] getNet]
set_propagated_clock [all_clocks]

# A string of delay buffers in front of a clock pin, at the pin
proc delay_pin {iterm count prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$stage]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_${stage}_y]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
  }
  $iterm connect $net
}

proc clk_mean {} {
  estimate_parasitics -placement
  set root_net [[[ord::get_db_block] findBTerm clk] getNet]
  return [mean_arrival [register_pins [clock_sinks $root_net]]]
}

# The divider and the tiles are fed from one BUFx24 at the clock port, and
# the tree from another, so that the port drives these two alone.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x   [$port_box xMax]
set port_y   [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set feed_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clock_feed_root]
[$feed_root findITerm A] connect $root_net
set feed_net [odb::dbNet_create $block clock_feed_root_y]
$feed_net setSigType CLOCK
[$feed_root findITerm Y] connect $feed_net
$feed_root setLocation [expr {$port_x + [ord::microns_to_dbu 2.0]}] $port_y
$feed_root setPlacementStatus PLACED

set tree_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clock_tree_root]
set tree_net [odb::dbNet_create $block clock_tree_root_y]
$tree_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
  if {[$iterm getInst] eq $feed_root} continue
  $iterm disconnect
  $iterm connect $tree_net
}
[$tree_root findITerm A] connect $root_net
[$tree_root findITerm Y] connect $tree_net
$tree_root setLocation [expr {$port_x + [ord::microns_to_dbu 2.0]}] $port_y
$tree_root setPlacementStatus PLACED

# Tiles: each clock pin is fed from the port by a string of BUFx12 along
# the west strip and then along the tile's edge, one every 80 um, and then
# delayed until the tile's registers arrive with the top's. Every string
# starts beside the port, which keeps the feed root's own net short.
set latency_file [open $::env(TILE_VIEW_DIR)/cta_tile_ss_latency.txt]
regexp {([0-9.]+)\s+([0-9.]+)\s+latency} [read $latency_file] -> tile_min tile_max
close $latency_file
set tile_latency [expr {($tile_min + $tile_max) / 2.0}]

set strip_x  [ord::microns_to_dbu 15.0]
set spacing  [ord::microns_to_dbu 80.0]
set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

foreach tile [find_macros_by_master cta_tile] {
  set pin [$tile findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set points [list [list $strip_x $port_y]]
  for {set y $port_y} {abs($pin_y - $y) > $spacing} {} {
    set y [expr {$y + ($pin_y > $y ? $spacing : -$spacing)}]
    lappend points [list $strip_x $y]
  }
  for {set x [expr {$strip_x + $spacing}]} {$x < $pin_x - $spacing / 2} {incr x $spacing} {
    lappend points [list $x $pin_y]
  }
  set net $feed_net
  set stage 0
  foreach point $points {
    set buffer [odb::dbInst_create $block $feed_master tile_clock_feed_[$tile getName]_$stage]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block tile_clock_feed_[$tile getName]_${stage}_y]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
    $buffer setPlacementStatus PLACED
    incr stage
  }
  $pin connect $net
}
detailed_placement

# The registers must arrive at least a tile's insertion delay after the
# latest tile clock pin. Where the feed is too slow for that, the tree as a
# whole is delayed behind its root buffer.
set register_mean [clk_mean]
set latest 0.0
foreach tile [find_macros_by_master cta_tile] {
  set arrival [get_property [get_pins [$tile getName]/clk] arrival_max_rise]
  puts [format "%s clock pin fed at %.0f ps" [$tile getName] $arrival]
  set latest [expr {max($latest, $arrival)}]
}
set count [expr {max(int(ceil(($latest + $tile_latency - $register_mean) / $delay_step)), 0)}]
delay_pin [$tree_root findITerm A] $count clock_tree_delay
puts [format "tree: registers %.0f ps, latest tile clock pin %.0f ps: %d delay buffers at the root" \
  $register_mean $latest $count]
detailed_placement

# Divider: fed from the port, then delayed until the clk_axi registers
# arrive with the clk registers, once its ungated registers are level with
# its gated ones.
[$divider findITerm CLK] connect $feed_net
estimate_parasitics -placement
set gated {}
foreach gate $axi_gates {
  lappend gated {*}[register_pins [clock_sinks [[$gate findITerm GCLK] getNet]]]
}
set gated_mean [mean_arrival $gated]
set direct_mean [mean_arrival [register_pins [clock_sinks $direct_net]]]
set count [expr {max(int(round(($gated_mean - $direct_mean) / $delay_step)), 0)}]
delay_pin [$direct findITerm A] $count clk_axi_direct_delay
puts [format "clk_axi: gated registers %.0f ps, ungated %.0f ps: %d delay buffers" $gated_mean $direct_mean $count]
set register_mean [clk_mean]
set axi_mean [mean_arrival [register_pins [clock_sinks [[$divider findITerm GCLK] getNet]]]]
set count [expr {max(int(round(($register_mean - $axi_mean) / $delay_step)), 0)}]
delay_pin [$divider findITerm CLK] $count divider_clock_delay
puts [format "divider: clk registers %.0f ps, clk_axi registers %.0f ps: %d delay buffers" \
  $register_mean $axi_mean $count]

# Clock gates: each gated group is delayed to the clk registers' mean.
set register_mean [clk_mean]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst eq $divider} continue
  set gated [mean_arrival [register_pins [clock_sinks [[$inst findITerm GCLK] getNet]]]]
  if {$gated eq "none"} continue
  set count [expr {max(int(round(($register_mean - $gated) / $delay_step)), 0)}]
  if {$count > 0} {
    delay_pin [$inst findITerm CLK] $count gate_clock_delay_[$inst getName]
  }
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  puts [format "clock gate %s: clock pin %s ps, registers %.0f ps: %d delay buffers" [$inst getName] \
    [expr {$arrival > -1e6 && $arrival < 1e6 ? round($arrival) : "unclocked"}] $gated $count]
}

# Port registers: sign-off holds the registers on port paths within 5% of
# the period of the mean arrival. A late one moves up the tree past its leaf
# buffer, at most three times, and an early one is delayed.
source $::env(PROJECT_DIR)/flow/cta_cluster/stages.tcl

# Flip-flops whose D or SI a net reaches through repeaters
proc port_flops_after {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && $pin in {D SI}} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      lappend found {*}[port_flops_after [[$inst getFirstOutput] getNet]]
    }
  }
  return $found
}

set port_flops {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] eq "clk"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend port_flops {*}[port_flops_after $net]
  } else {
    set flop [flop_before $net]
    if {$flop ne ""} {
      lappend port_flops $flop
    }
  }
}
set port_flops [lsort -unique $port_flops]
set register_mean [clk_mean]
set tree_pins [dict create]
foreach iterm [register_pins [clock_sinks $root_net]] {
  dict set tree_pins $iterm 1
}
set window 25.0
set moved 0
set delayed 0
foreach flop $port_flops {
  set pin [$flop findITerm CLK]
  set name [$flop getName]/CLK
  if {![dict exists $tree_pins $pin]} continue
  for {set step 0} {$step < 3} {incr step} {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival <= $register_mean + $window} break
    set leaf [lindex [lmap iterm [[$pin getNet] getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} break
    $pin disconnect
    $pin connect [[$leaf findITerm A] getNet]
    incr moved
    estimate_parasitics -placement
  }
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival < $register_mean - $window} {
    set count [expr {int(round(($register_mean - $arrival) / $delay_step))}]
    delay_pin $pin $count port_clock_delay_[regsub -all {[^A-Za-z0-9_]} [$flop getName] _]
    incr delayed
  }
}
puts [format "port registers: %d, %d moves up the tree, %d delayed" [llength $port_flops] $moved $delayed]

set register_mean [clk_mean]
foreach tile [find_macros_by_master cta_tile] {
  set arrival [get_property [get_pins [$tile getName]/clk] arrival_max_rise]
  set count [expr {min(max(int(round(($register_mean - $tile_latency - $arrival) / $delay_step)), 0), 24)}]
  delay_pin [$tile findITerm clk] $count tile_clock_delay_[$tile getName]
  puts [format "%s clock pin %.0f ps, registers %.0f ps, tile latency %.0f ps: %d delay buffers" \
    [$tile getName] $arrival $register_mean $tile_latency $count]
}
detailed_placement
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# With both corners loaded, clk_axi keeps the slow corner's latency up to the
# divider at the fast corner too, so the flow reads every hold check at
# clk_axi registers wrongly, by up to the length of the divider's feed. Hold
# of those paths is repaired after routing, one corner a session, as
# sign-off times it (eco_hold.tcl). The exceptions are written on with the
# stage's constraints.
set_false_path -hold -from [get_clocks clk_axi]
set_false_path -hold -to [get_clocks clk_axi]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The resizer counts the tiles in the utilization, which stood at 68% with
# the strips mostly empty, so its utilization limit is left off here. Hold
# is repaired to 8 ps, as in the tile: with the 20 ps of the corners, repair
# of 3,010 endpoints, mostly scan links in the crossbar strip, had placed
# 5,472 buffers after 35 minutes when it reached that limit.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin 8 -verbose
detailed_placement
optimize_mirroring
check_placement
global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/lib/report.tcl
estimate_parasitics -placement
report_stage cts
report_clock_skew -setup > $::env(REPORTS_DIR)/cts_skew_setup.txt
report_clock_skew -hold > $::env(REPORTS_DIR)/cts_skew_hold.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end \
  > $::env(REPORTS_DIR)/cts_hold_endpoints.txt
