# Moved instances of B0 against A0

set check b0_moved
source scripts/check_common.tcl
set a0_dir [env_or A0_BUILD_DIR build]

# The specification's limit
set limit 3.0

# Read a database beside the session's own
proc read_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db [require_file $path]
  return [[$db getChip] getBlock]
}

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

run_check {
  set a0 [read_block $a0_dir/$level/$stage.odb]
  set b0 [read_block $build_dir/$level/$stage.odb]
  note "A0 from $a0_dir/$level/$stage.odb, B0 from $build_dir/$level/$stage.odb"

  # Compare every placed A0 instance; fill is left out, since it is placed again after the ECO
  set placed 0
  set moved {}
  set resized 0
  set removed {}
  foreach inst [$a0 getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    incr placed
    set other [$b0 findInst [$inst getName]]
    if {$other eq "NULL"} {
      lappend removed [$inst getName]
      continue
    }
    if {[$other getLocation] ne [$inst getLocation] || [$other getOrient] ne [$inst getOrient]} {
      lappend moved [$inst getName]
    }
    if {[[$other getMaster] getName] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set added 0
  foreach inst [$b0 getInsts] {
    if {![is_fill $inst] && [$a0 findInst [$inst getName]] eq "NULL"} {
      incr added
    }
  }
  if {$placed == 0} {
    error "the A0 database has no placed instance"
  }
  set share [expr {100.0 * [llength $moved] / $placed}]

  note "$placed placed A0 instances: [llength $moved] moved, $resized resized, [llength $removed] removed; $added added in B0"
  note [format "moved share %.2f%% against the specification's %.1f%%" $share $limit]
  foreach name [lrange $moved 0 4] {
    note "  moved $name"
  }
  figure placed_a0 $placed
  figure cells_moved [llength $moved]
  figure cells_resized $resized
  figure cells_removed [llength $removed]
  figure cells_added $added
  figure moved_pct [format %.2f $share]
  if {$share > $limit} {
    fail [format "%d of %d instances moved, %.2f%% over %.1f%%" [llength $moved] $placed $share $limit]
  }
  if {[llength $removed]} {
    fail "[llength $removed] A0 instances removed, for example [lindex $removed 0]"
  }
}
