# IDCODE 0x24B56555: manufacturer code 0x2AA, version 0x2
# Each bit that changes moves its loads to the other tie of its pair, on a
# net of the name that synthesis gives it, and the tie's old open net goes.

# bit 2 to high
net   u_tap.u_idcode.u_bit_2.high
leave u_tap.u_idcode.u_bit_2.u_high/H _32264_
join  u_tap.u_idcode.u_bit_2.u_high/H u_tap.u_idcode.u_bit_2.high
leave _40569_/C2 u_tap.u_idcode.u_bit_2.low
join  _40569_/C2 u_tap.u_idcode.u_bit_2.high

# bit 4 to high
net   u_tap.u_idcode.u_bit_4.high
leave u_tap.u_idcode.u_bit_4.u_high/H _32255_
join  u_tap.u_idcode.u_bit_4.u_high/H u_tap.u_idcode.u_bit_4.high
leave _40578_/A u_tap.u_idcode.u_bit_4.low
join  _40578_/A u_tap.u_idcode.u_bit_4.high

# bit 6 to high
net   u_tap.u_idcode.u_bit_6.high
leave u_tap.u_idcode.u_bit_6.u_high/H _32260_
join  u_tap.u_idcode.u_bit_6.u_high/H u_tap.u_idcode.u_bit_6.high
leave _40586_/A u_tap.u_idcode.u_bit_6.low
join  _40586_/A u_tap.u_idcode.u_bit_6.high

# bit 8 to high
net   u_tap.u_idcode.u_bit_8.high
leave u_tap.u_idcode.u_bit_8.u_high/H _32254_
join  u_tap.u_idcode.u_bit_8.u_high/H u_tap.u_idcode.u_bit_8.high
leave _40594_/A u_tap.u_idcode.u_bit_8.low
join  _40594_/A u_tap.u_idcode.u_bit_8.high

# bit 10 to high
net   u_tap.u_idcode.u_bit_10.high
leave u_tap.u_idcode.u_bit_10.u_high/H _32263_
join  u_tap.u_idcode.u_bit_10.u_high/H u_tap.u_idcode.u_bit_10.high
leave _40605_/C2 u_tap.u_idcode.u_bit_10.low
join  _40605_/C2 u_tap.u_idcode.u_bit_10.high

# bit 28 to low
net   u_tap.u_idcode.u_bit_28.low
leave u_tap.u_idcode.u_bit_28.u_low/L _32253_
join  u_tap.u_idcode.u_bit_28.u_low/L u_tap.u_idcode.u_bit_28.low
leave _40670_/A1 u_tap.u_idcode.u_bit_28.high
join  _40670_/A1 u_tap.u_idcode.u_bit_28.low

# bit 29 to high
net   u_tap.u_idcode.u_bit_29.high
leave u_tap.u_idcode.u_bit_29.u_high/H _32258_
join  u_tap.u_idcode.u_bit_29.u_high/H u_tap.u_idcode.u_bit_29.high
leave _40673_/B3 u_tap.u_idcode.u_bit_29.low
join  _40673_/B3 u_tap.u_idcode.u_bit_29.high
leave _40673_/B2 u_tap.u_idcode.u_bit_29.low
join  _40673_/B2 u_tap.u_idcode.u_bit_29.high

# SPARE INVERTER PAIR
# Both inverters of spare group 20, next to bit 2 of the ring's scratch
# register, go in front of its D, on a path of the core clock.
net   eco_spare_20_inverted
net   eco_spare_20_restored
leave spare_20_inv_0/A spare_20_low
join  spare_20_inv_0/A net8824
join  spare_20_inv_0/Y eco_spare_20_inverted
leave spare_20_inv_1/A spare_20_low
join  spare_20_inv_1/A eco_spare_20_inverted
join  spare_20_inv_1/Y eco_spare_20_restored
leave u_ring.u_regs.scratch[2]$_DFFE_PP_/D net8824
join  u_ring.u_regs.scratch[2]$_DFFE_PP_/D eco_spare_20_restored
