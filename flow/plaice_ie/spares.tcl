# plaice_ie spare cells

# Group contents
# Each group holds the gates that a late change to decode, flag or read-back logic needs
# (a sticky flag with its set, clear and read term, or a zero test of a 21-bit register
# spread over three groups), a scan flop, two inverters and a delay buffer. The flop is
# the largest scan flop, because repair may size a flop up and a fixed spare has no room
# to grow (a placement trial sized one SDFHx1 up into its neighbour).
set spare_flop SDFHx4
set spare_mix {INVx2 INVx2 NAND2x1 NOR2x1 AND4x1 AND4x1 OR4x1 AO21x1 OA21x2 AO22x1 XOR2x1 BUFx2}

# Group places
# A grid of 26 um, with groups added where a row lies farther away, keeps every row within
# 18 um of a group, 2 um inside the 20 um that the integration notes promise.
set spare_pitch 26.0
set spare_reach 18.0
