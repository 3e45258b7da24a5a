# Metal-only ECO demonstration: two spare inverters in the D path of a flop

# Take the inverters of the group beside the packer's output valid
use_spares {spare_packer_3_inv_0 spare_packer_3_inv_1}
set block [ord::get_db_block]
set flop [$block findInst {u_packer.out_valid$_DFFE_PP_}]
set first [$block findInst spare_packer_3_inv_0]
set second [$block findInst spare_packer_3_inv_1]

# Lead the flop's D net through both inverters, which keeps the function
set data [$flop findITerm D]
set old [$data getNet]
set middle [odb::dbNet_create $block metal_eco_demo_middle]
set last [odb::dbNet_create $block metal_eco_demo_last]
foreach net [list $middle $last] {
  $net setSigType SIGNAL
}
[$first findITerm A] disconnect
[$first findITerm A] connect $old
[$first findITerm Y] connect $middle
[$second findITerm A] disconnect
[$second findITerm A] connect $middle
[$second findITerm Y] connect $last
$data disconnect
$data connect $last
