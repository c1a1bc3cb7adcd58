# Top spare cells

read_db $::env(OUT_DIR)/3_pdn.odb
source flow/common/spare_groups.tcl
set block [ord::get_db_block]

# Size the spares for the routed cell area
# Scan, the clock trees and timing repair made the cells 1.39 times their area at this stage in the last run, and the
# share is judged on the final database. The south ports' 8,940 buffers add about 650 um2 more (0.14 times the area
# here), so the groups are sized to 3% of 1.65 times the area here.
set percent [expr {3.0 * 1.65}]

# Lay the groups over the top's rows with two spare flops each on clk
# Placement later hands one flop of the groups near the hclk flops to hclk, once those flops have a place.
# The south strip's rows are taken away for this step and put back after, so that the groups lie over the north
# strip only: the south strip is for the south ports' buffers.
set clk_net [[$block findBTerm clk] getNet]
set slice_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "mee_slice" ? [[$inst getBBox] yMin] : 1e12}
}]]
set south_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $slice_bottom} continue
  set site [$row getSite]
  lappend south_rows [list [$row getName] $site [$box xMin] [$box yMin] [$row getOrient] \
    [expr {([$box xMax] - [$box xMin]) / [$site getWidth]}] [$site getWidth]]
  odb::dbRow_destroy $row
}
place_spare_groups {NAND2x1 NOR2x1 INVx2 BUFx2 AOI22x1 OAI22x1 XOR2x1 AND2x2} {DFFHQNx1} [list $clk_net $clk_net] \
  TIELOx1 R $percent
foreach row $south_rows {
  lassign $row name site x y orient sites spacing
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
}
puts "spares: [llength $south_rows] south strip rows kept free of spares"

write_db $::env(OUT_DIR)/3_spares.odb
puts "Saved $::env(OUT_DIR)/3_spares.odb"
