# Top spare cells

read_db $::env(OUT_DIR)/3_pdn.odb
source flow/common/spare_groups.tcl
set block [ord::get_db_block]

# Lay the groups over the top's rows, one spare flop on each clock, so that
# the respin finds a register in either domain near any point
set clock_nets [list [[$block findBTerm clk] getNet] [[$block findBTerm hclk] getNet]]
place_spare_groups {NAND2x1 NOR2x1 INVx2 BUFx2 AOI22x1 OAI22x1 XOR2x1 AND2x2} {DFFHQNx1} $clock_nets TIELOx1 R 3

write_db $::env(OUT_DIR)/3_spares.odb
puts "Saved $::env(OUT_DIR)/3_spares.odb"
