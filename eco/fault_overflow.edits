# Release 1.5: FAULT_INFO bit 30, overflow, in metal alone on release 1.4.
#
# Every cell comes from island spare_c10r04, which lies within 15 um of the
# fault record, the egress capture register, the clear register and the bit 30
# read-data logic. Net names are those of release 1.4's final netlist.
#
#   _022445_                 egress fault_capture, inverted (its QN)
#   _022443_                 record valid, inverted (its QN)
#   _057771_                 record clear: core reset or fault_clear, the record
#                            gate's own term
#   net7508                  FAULT_INFO not selected, or cfg reset; the record
#                            valid term of read-data bit 31 takes it too
#   _083500_                 read-data bit 30 before FAULT_INFO, inverted
#   _083501_                 read-data bit 30 into its hold mux (AO32 _145165_)
#   clknet_leaf_58__025223_  core_clk leaf behind no clock gate, the nearest to
#                            the flop
#   net502                   scan enable branch of u_egress.fault_vaddr[46]
#   _014596_                 scan path from u_egress.fault_handle[15] into
#                            u_egress.fault_vaddr[46]

net fault_overflow_clk_n
net fault_overflow_clk
net fault_overflow_n
net fault_overflow_hold_n
net fault_overflow_next
net fault_overflow_d
net fault_overflow_scan_enable_n

# Overflow flop on a free-running leaf. Its state is held through D, so the
# leaf's gate has nothing to open. QN is the inverted overflow. Two of the
# island's inverters delay the flop's clock towards the crossing registers
# of the record. On the leaf itself the flop sat 67 ps before fault_clear
# and read_data[30] at the slow corner, over the 60 ps crossing limit, and
# behind the island's BUFx4 it became the latest core_clk register.
connect spare_c10r04_inv_1 A   clknet_leaf_58__025223_
connect spare_c10r04_inv_1 Y   fault_overflow_clk_n
connect spare_c10r04_inv_2 A   fault_overflow_clk_n
connect spare_c10r04_inv_2 Y   fault_overflow_clk
connect spare_c10r04_dff_0 CLK fault_overflow_clk
connect spare_c10r04_dff_0 D   fault_overflow_d
connect spare_c10r04_dff_0 QN  fault_overflow_n

# Next state: not record clear, and overflow or a capture while valid.
# The OA21 gives its inverse from the two QN nets.
connect spare_c10r04_oa21_0 A1 _022445_
connect spare_c10r04_oa21_0 A2 _022443_
connect spare_c10r04_oa21_0 B  fault_overflow_n
connect spare_c10r04_oa21_0 Y  fault_overflow_hold_n
connect spare_c10r04_nor2_0 A  fault_overflow_hold_n
connect spare_c10r04_nor2_0 B  _057771_
connect spare_c10r04_nor2_0 Y  fault_overflow_next

# Scan multiplexer: scan enable selects the chain's bit. The chain from
# fault_handle[15] to fault_vaddr[46], both on the flop's own leaf, passes
# through the flop.
connect spare_c10r04_inv_0  A  net502
connect spare_c10r04_inv_0  Y  fault_overflow_scan_enable_n
connect spare_c10r04_ao32_0 A1 net502
connect spare_c10r04_ao32_0 A2 _014596_
connect spare_c10r04_ao32_0 A3 net502
connect spare_c10r04_ao32_0 B1 fault_overflow_scan_enable_n
connect spare_c10r04_ao32_0 B2 fault_overflow_next
connect spare_c10r04_ao32_0 Y  fault_overflow_d
connect u_egress.fault_vaddr\[46\]$_DFFE_PP_ SI fault_overflow_n
scan spare_c10r04_ao32_0 A2 spare_c10r04_dff_0

# Read data bit 30: the OAI21 takes the place of INVx1 _145164_ and adds
# overflow when FAULT_INFO is selected. The inverter keeps its input and
# drives nothing.
disconnect _145164_ Y
connect spare_c10r04_oai21_0 A1 net7508
connect spare_c10r04_oai21_0 A2 fault_overflow_n
connect spare_c10r04_oai21_0 B  _083500_
connect spare_c10r04_oai21_0 Y  _083501_
