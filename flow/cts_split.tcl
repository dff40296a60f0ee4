# Clock tree of the registers east of a line (cts_split_x, in um), the channel's registers at the top, built
# before the main tree so that the tree builder sees only the west region. Over the whole strip the builder joined
# some of the west region's clusters to taps far east by long wires and spread the west region's registers over
# 213 ps (run 5). The tree is left on the net clock_split, which the clock tree stage feeds from the clock pin.

source flow/session.tcl
read_physical_views
read_checkpoint 6_place
read_constraints func
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# The registers east of the line leave the clock net
set clock_net [[$block findBTerm $clock_port] getNet]
set units [$block getDefUnits]
set line [expr {round($cts_split_x * $units)}]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getBBox] xMin] > $line && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
    set box [$iterm getBBox]
    lappend sinks [list [$box xCenter] [$box yCenter] $iterm]
    $iterm disconnect
  }
}
puts "cts_split: [llength $sinks] registers east of $cts_split_x um"

# They stand in a band along the channel, where the tree builder's clusters spread over up to 200 um (run 5,
# with any cluster size or diameter). So the tree is a spine of buffers along the band, one every step from
# the clock pin each way, with clusters of registers on leaf buffers fed from the spine. The clock tree stage
# delays each segment's leaves until the segments meet.
set step [expr {round($cts_split_step * $units)}]
set span [expr {round($cts_split_cluster_span * $units)}]
set spine_master [[ord::get_db] findMaster $cts_trunk_buffer]
set leaf_master [[ord::get_db] findMaster $cts_split_leaf_buffer]
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set root_x [$pin_box xCenter]
set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
set spine_y [lindex $ys [expr {[llength $ys] / 2}]]

# Clusters: registers in order of x, at most the cluster size, within the span in x and in y
set clusters {}
set cluster {}
foreach sink [lsort -integer -index 0 $sinks] {
  lassign $sink x y
  if {[llength $cluster] && ([llength $cluster] >= $cts_split_cluster_size || $x - [lindex $cluster 0 0] > $span ||
      abs($y - [lindex $cluster 0 1]) > $span)} {
    lappend clusters $cluster
    set cluster {}
  }
  lappend cluster $sink
}
if {[llength $cluster]} {
  lappend clusters $cluster
}

# Segment of each cluster: side (-1 west, 1 east) and distance in steps from the clock pin
set segments [dict create]
set longest 1
foreach cluster $clusters {
  set cx [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 0}]] / double([llength $cluster]))}]
  set cy [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster]))}]
  set side [expr {$cx < $root_x ? -1 : 1}]
  set segment [expr {max(1, int(ceil(abs($cx - $root_x) / double($step))))}]
  set longest [expr {max($longest, $segment)}]
  dict lappend segments [list $side $segment] [list $cx $cy $cluster]
}

proc add_buffer {master name input x y} {
  global block
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setPlacementStatus PLACED
  return $net
}

set split_net [odb::dbNet_create $block clock_split]
$split_net setSigType CLOCK
set buffers 0
set leaves 0
foreach side {-1 1} {
  set side_name [expr {$side < 0 ? "west" : "east"}]
  set last 0
  dict for {key members} $segments {
    if {[lindex $key 0] == $side} {
      set last [expr {max($last, [lindex $key 1])}]
    }
  }
  set spine $split_net
  for {set segment 1} {$segment <= $last} {incr segment} {
    set x [expr {round($root_x + $side * ($segment - 0.5) * $step)}]
    set spine [add_buffer $spine_master clock_split_${side_name}_$segment $spine $x $spine_y]
    incr buffers
    if {![dict exists $segments [list $side $segment]]} {
      continue
    }
    set tap $spine
    foreach leaf [dict get $segments [list $side $segment]] {
      lassign $leaf cx cy cluster
      set net [add_buffer $leaf_master clock_split_leaf_$leaves $tap $cx $cy]
      incr leaves
      foreach sink $cluster {
        [lindex $sink 2] connect $net
      }
    }
  }
}
global_connect
puts "cts_split: [llength $clusters] clusters on $leaves leaf buffers, $buffers spine buffers, up to $longest each way"

write_db $out_dir/6_place_split.odb
