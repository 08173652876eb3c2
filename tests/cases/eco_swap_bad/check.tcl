# ------------------------------------------------------------------------------
# check.tcl : the ECO guard refuses every edit but a flavour swap
# ------------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_verilog tests/cases/floorplan_bad/bad.v
link_design udc_top
initialize_floorplan -die_area {0 0 100 100} -core_area {2.16 2.16 97.84 97.84} -site asap7sc7p5t
source flow/scripts/eco_changes.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set or_gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "OR2x2_ASAP7_75t_R" } {
    lappend or_gates $inst
  }
}
lassign $or_gates first second

# Good edit
set cells [record_cells $block]
$first swapMaster [$db findMaster OR2x2_ASAP7_75t_L]
set swaps [check_flavour_swaps $block $cells]
if { $swaps != 1 } {
  error "one flavour swap counted as $swaps"
}
puts "PASS  flavour swap accepted"

# Bad edits, each on a fresh record
set failures 0
proc expect_refusal {label block cells} {
  global failures
  if { [catch { check_flavour_swaps $block $cells } message] } {
    puts "PASS  $label refused: $message"
  } else {
    puts "FAIL  $label accepted"
    incr failures
  }
}

set cells [record_cells $block]
$second swapMaster [$db findMaster OR2x4_ASAP7_75t_R]
expect_refusal "resized cell" $block $cells

set cells [record_cells $block]
$first setLocation 5400 5400
expect_refusal "moved cell" $block $cells

set cells [record_cells $block]
odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_extra
expect_refusal "new cell" $block $cells

set cells [record_cells $block]
odb::dbInst_destroy [$block findInst eco_extra]
expect_refusal "removed cell" $block $cells

if { $failures > 0 } {
  error "$failures bad edits accepted"
}
puts "eco guard: 4 bad edits refused"
