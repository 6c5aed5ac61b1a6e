# release 1.3 change list, applied to the routed 1.2 database by apply.tcl
#
# group clear: the busy count's clear decode takes CONTROL bit 3 or bit 4
#   spare_c05_aoi22, A2 left on the tie-high net:
#   Y = ~(hold_addr1_n | (hold_wdata3_n & hold_wdata4_n)) = addr[1] & (wdata[3] | wdata[4])
#   which replaces the NOR2 u_regs/eco_253_ (addr[1] & wdata[3]) at input E of the
#   AND5 u_regs/eco_254_; the NOR2 is left with no load
#
# group revision: ID bit 0 reads 1
#   spare_c05_ao22, B1 left on the tie-high net:
#   Y = (read_0x00_or_0x08 & hold_addr3_n) | read_hold_eco_d0
#   which is the 1.2 next state of read_hold[0], or 1 on a read of ID (0x00)
#
# the tie-high wire of each cell reaches the tied pin first, so the other pins
# are free for the new wires
#
# a "to" of INSTANCE/PIN is the net on that pin before any change; eco13_* nets are new.
# A pin put on an old net is wired to the net's pin named under "join" (- for the
# nearest); two joins are set where the nearest pin's M2 ends too close to a neighbour
#
# group	pin	from	to	join
clear	spare_c05_aoi22/A1	spare_c05_hi	u_reg_cdc/hold_addr[1]/QN	-
clear	spare_c05_aoi22/B1	spare_c05_hi	u_reg_cdc/hold_wdata[3]/QN	-
clear	spare_c05_aoi22/B2	spare_c05_hi	u_reg_cdc/hold_wdata[4]/QN	u_reg_cdc/_260_/A
clear	spare_c05_aoi22/Y	-	eco13_busy_clear_select	-
clear	u_regs/eco_254_/E	u_regs/eco_076_	eco13_busy_clear_select	-
revision	spare_c05_ao22/A1	spare_c05_hi	u_regs/eco_184_/Y	-
revision	spare_c05_ao22/A2	spare_c05_hi	u_reg_cdc/hold_addr[3]/QN	u_regs/eco_254_/C
revision	spare_c05_ao22/B2	spare_c05_hi	u_regs/eco_189_/Y	-
revision	spare_c05_ao22/Y	-	eco13_read_hold_d_0	-
revision	u_reg_cdc/read_hold[0]/D	u_reg_cdc/eco_read_hold_d_0	eco13_read_hold_d_0	-
