# Spare cells broken after placement

read_db $::env(FEQ_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Move one gate by a site, resize another and free a third from dont_touch
set moved [$block findInst spare_c0r0_nand2]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 54}] $y
set resized [$block findInst spare_c0r0_buf]
$resized setDoNotTouch 0
$resized swapMaster [$db findMaster BUFx4_ASAP7_75t_R]
$resized setDoNotTouch 1
[$block findInst spare_c0r0_inv0] setDoNotTouch 0

# Take one flop off its clock and remove one gate
[[$block findInst spare_c0r0_flop1] findITerm CLK] disconnect
set removed [$block findInst spare_c0r1_xor2]
set tie_net [$block findNet spare_c0r1_low]
$removed setDoNotTouch 0
$tie_net setDoNotTouch 0
odb::dbInst_destroy $removed
$tie_net setDoNotTouch 1

# Run the stage check, which must stop
source flow/spare_check.tcl
if {![catch {check_spares bad} message]} {
  puts "Spare check passed broken spare cells"
  exit 1
}
puts "Spare check stopped: $message"
