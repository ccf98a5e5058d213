# Bad metal-only ECOs

read_db $::env(BAD_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set kind $::env(BAD_KIND)

proc first_inst {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      return $inst
    }
  }
  error "bad_eco: no instance of $pattern"
}

# Make the fault that BAD_KIND names
# Each writes BAD_DEF, but for unrouted, which writes the database to BAD_OUT.
switch $kind {
  buffer {
    # Put a buffer where a filler of its width stood
    set buffer [$db findMaster BUFx2_ASAP7_75t_L]
    set filler ""
    foreach inst [$block getInsts] {
      if {[string match FILLER* [$inst getName]] && [[$inst getMaster] getWidth] >= [$buffer getWidth]} {
        set filler $inst
        break
      }
    }
    lassign [$filler getLocation] x y
    set orient [$filler getOrient]
    puts "bad_eco: BUFx2_ASAP7_75t_L selftest_buffer in place of [$filler getName] ([[$filler getMaster] getName])"
    odb::dbInst_destroy $filler
    set inst [odb::dbInst_create $block $buffer selftest_buffer]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  threshold {
    # Swap an LVT inverter to RVT, which has the same footprint
    set inst [first_inst INVx2_ASAP7_75t_L]
    puts "bad_eco: [$inst getName] from INVx2_ASAP7_75t_L to INVx2_ASAP7_75t_R"
    $inst swapMaster [$db findMaster INVx2_ASAP7_75t_R]
  }
  move {
    # Move a register one site to the east
    set inst [first_inst SDFHx1_ASAP7_75t_R]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [$inst getLocation] x y
    puts "bad_eco: [$inst getName] moved by [expr {double($site) / [$block getDefUnits]}] um"
    $inst setLocation [expr {$x + $site}] $y
  }
  unrouted {
    # Remove the wires of the first new net of the ECO
    set source [open $::env(BAD_NETS)]
    set names [lsearch -all -inline -glob [split [read $source] "\n"] eco_*]
    close $source
    set net [$block findNet [lindex $names 0]]
    puts "bad_eco: wires of [$net getName] removed"
    odb::dbWire_destroy [$net getWire]
    write_db $::env(BAD_OUT)
    exit
  }
  default {
    error "bad_eco: unknown kind $kind"
  }
}
write_def $::env(BAD_DEF)
