# Gate patch of release 1.4 on release 1.3's routed top: one row a pin,
# connected to the net named. Nets named eco_* are new. Nets of the base
# netlist: _00261_ the loader's gap take, _00266_ write_q inverted, _00264_
# the index present, net25706 and _00123_ the partition's chain and its
# inverse, _13953_ and _13957_ the error flops' old next state, net30156
# the read-back term of data bit 4 ahead of remap30998, _10909_ an ID read
# in SERVE, inverted.
# instance                        pin  net
spare_2_nor2_1                    A    _00266_
spare_2_nor2_1                    B    _00264_
spare_2_nor2_1                    Y    eco_write_absent
spare_2_nand2_1                   A    eco_write_absent
spare_2_nand2_1                   B    _00261_
spare_2_nand2_1                   Y    eco_absent_write_n
spare_3_nor2_1                    A    eco_absent_write_n
spare_3_nor2_1                    B    net25706
spare_3_nor2_1                    Y    eco_error0_set
spare_1_nor2_1                    A    eco_absent_write_n
spare_1_nor2_1                    B    _00123_
spare_1_nor2_1                    Y    eco_error1_set
spare_2_a21oi_1                   A1   _13953_
spare_2_a21oi_1                   A2   _13953_
spare_2_a21oi_1                   B1   eco_error0_set
spare_2_a21oi_1                   Y    eco_error0_n
spare_4_nand2_1                   A    eco_error0_n
spare_4_nand2_1                   B    eco_error0_n
spare_4_nand2_1                   Y    eco_error0_d
u_loader.error[0]$_DFFE_PP0P_     D    eco_error0_d
spare_3_a21oi_1                   A1   _13957_
spare_3_a21oi_1                   A2   _13957_
spare_3_a21oi_1                   B1   eco_error1_set
spare_3_a21oi_1                   Y    eco_error1_n
spare_1_inv_2                     A    eco_error1_n
spare_1_inv_2                     Y    eco_error1_d
u_loader.error[1]$_DFFE_PP0P_     D    eco_error1_d
spare_5_nand2_1                   A    net30156
spare_5_nand2_1                   B    net30156
spare_5_nand2_1                   Y    eco_readback4_n
spare_3_nand2_1                   A    eco_readback4_n
spare_3_nand2_1                   B    _10909_
spare_3_nand2_1                   Y    eco_readback4
remap30998                        A    eco_readback4
