# ============================================================================
# metal_clamp.eco
# Crossed clamp limits of release 1.2, in spare gates
# ============================================================================

# The candidate threshold takes THR_MAX when the stepped result lies above
# THR_MAX, or below THR_MIN with THR_MIN above THR_MAX.
#
# THR_MIN above THR_MAX is rippled from bit 0, as above_i for bits i to 0.
# Even bits take a mux on the bits' difference, above_i = differ_i ? min_i :
# above_i-1. Odd bits take the majority of min_i, not max_i and above_i-1 in
# four gates, so that a cluster holds two bits. The sign bit decides the
# other way round. Bits 6 of THR_MIN and 14 of THR_MAX reset to 1 and their
# registers hold them inverted.
#
# A single ripple of 16 bits missed setup in the strip revision, so the
# upper byte is rippled twice in parallel, once for a lower byte at or
# below THR_MAX's (low_) and once for one above it (high_), and the lower
# byte's result picks between them.

# Lower byte

# Bit 0
gate  differ0          xor2                 A=u_occupancy.thr_min[0] B=u_occupancy.thr_max[0] X=eco_differ_0
gate  above0           mux2                 A0=0 A1=u_occupancy.thr_min[0] S=eco_differ_0 X=eco_above_0

# Bit 1
gate  invert1          inv2|inv4|inv4x      A=u_occupancy.thr_max[1] Y=eco_invert_1
gate  both1            nand2|nand2x         A=u_occupancy.thr_min[1] B=eco_invert_1 Y=eco_both_n_1
gate  carry1           oai21|oai21x         A1=u_occupancy.thr_min[1] A2=eco_invert_1 B1=eco_above_0 Y=eco_carry_n_1
gate  above1           aoi21|aoi22|aoi22x   A1=eco_both_n_1 A2=eco_carry_n_1 Y=eco_above_1

# Bit 2
gate  differ2          xor2                 A=u_occupancy.thr_min[2] B=u_occupancy.thr_max[2] X=eco_differ_2
gate  above2           mux2                 A0=eco_above_1 A1=u_occupancy.thr_min[2] S=eco_differ_2 X=eco_above_2

# Bit 3
gate  invert3          inv2|inv4|inv4x      A=u_occupancy.thr_max[3] Y=eco_invert_3
gate  both3            nand2|nand2x         A=u_occupancy.thr_min[3] B=eco_invert_3 Y=eco_both_n_3
gate  carry3           oai21|oai21x         A1=u_occupancy.thr_min[3] A2=eco_invert_3 B1=eco_above_2 Y=eco_carry_n_3
gate  above3           aoi21|aoi22|aoi22x   A1=eco_both_n_3 A2=eco_carry_n_3 Y=eco_above_3

# Bit 4
gate  differ4          xor2                 A=u_occupancy.thr_min[4] B=u_occupancy.thr_max[4] X=eco_differ_4
gate  above4           mux2                 A0=eco_above_3 A1=u_occupancy.thr_min[4] S=eco_differ_4 X=eco_above_4

# Bit 5
gate  invert5          inv2|inv4|inv4x      A=u_occupancy.thr_max[5] Y=eco_invert_5
gate  both5            nand2|nand2x         A=u_occupancy.thr_min[5] B=eco_invert_5 Y=eco_both_n_5
gate  carry5           oai21|oai21x         A1=u_occupancy.thr_min[5] A2=eco_invert_5 B1=eco_above_4 Y=eco_carry_n_5
gate  above5           aoi21|aoi22|aoi22x   A1=eco_both_n_5 A2=eco_carry_n_5 Y=eco_above_5

# Bit 6
gate  min6_true        inv2|inv4|inv4x      A=u_occupancy.thr_min[6]$_DFF_PN1_/Q Y=eco_min_6
gate  differ6          xor2                 A=eco_min_6 B=u_occupancy.thr_max[6] X=eco_differ_6
gate  above6           mux2                 A0=eco_above_5 A1=eco_min_6 S=eco_differ_6 X=eco_above_6

# Bit 7
gate  invert7          inv2|inv4|inv4x      A=u_occupancy.thr_max[7] Y=eco_invert_7
gate  both7            nand2|nand2x         A=u_occupancy.thr_min[7] B=eco_invert_7 Y=eco_both_n_7
gate  carry7           oai21|oai21x         A1=u_occupancy.thr_min[7] A2=eco_invert_7 B1=eco_above_6 Y=eco_carry_n_7
gate  above7           aoi21|aoi22|aoi22x   A1=eco_both_n_7 A2=eco_carry_n_7 Y=eco_above_7

# Upper byte, twice

# Bit 8
gate  invert8          inv2|inv4|inv4x      A=u_occupancy.thr_min[8] Y=eco_invert_8
gate  low_above8       nor2                 A=eco_invert_8 B=u_occupancy.thr_max[8] Y=eco_low_above_8
gate  high_above8      nand2|nand2x         A=eco_invert_8 B=u_occupancy.thr_max[8] Y=eco_high_above_8

# Bit 9
gate  invert9          inv2|inv4|inv4x      A=u_occupancy.thr_max[9] Y=eco_invert_9
gate  both9            nand2|nand2x         A=u_occupancy.thr_min[9] B=eco_invert_9 Y=eco_both_n_9
gate  low_carry9       oai21|oai21x         A1=u_occupancy.thr_min[9] A2=eco_invert_9 B1=eco_low_above_8 Y=eco_low_carry_n_9
gate  low_above9       aoi21|aoi22|aoi22x   A1=eco_both_n_9 A2=eco_low_carry_n_9 Y=eco_low_above_9
gate  high_carry9      oai21|oai21x         A1=u_occupancy.thr_min[9] A2=eco_invert_9 B1=eco_high_above_8 Y=eco_high_carry_n_9
gate  high_above9      aoi21|aoi22|aoi22x   A1=eco_both_n_9 A2=eco_high_carry_n_9 Y=eco_high_above_9

# Bit 10
gate  differ10         xor2                 A=u_occupancy.thr_min[10] B=u_occupancy.thr_max[10] X=eco_differ_10
gate  low_above10      mux2                 A0=eco_low_above_9 A1=u_occupancy.thr_min[10] S=eco_differ_10 X=eco_low_above_10
gate  high_above10     mux2                 A0=eco_high_above_9 A1=u_occupancy.thr_min[10] S=eco_differ_10 X=eco_high_above_10

# Bit 11
gate  invert11         inv2|inv4|inv4x      A=u_occupancy.thr_max[11] Y=eco_invert_11
gate  both11           nand2|nand2x         A=u_occupancy.thr_min[11] B=eco_invert_11 Y=eco_both_n_11
gate  low_carry11      oai21|oai21x         A1=u_occupancy.thr_min[11] A2=eco_invert_11 B1=eco_low_above_10 Y=eco_low_carry_n_11
gate  low_above11      aoi21|aoi22|aoi22x   A1=eco_both_n_11 A2=eco_low_carry_n_11 Y=eco_low_above_11
gate  high_carry11     oai21|oai21x         A1=u_occupancy.thr_min[11] A2=eco_invert_11 B1=eco_high_above_10 Y=eco_high_carry_n_11
gate  high_above11     aoi21|aoi22|aoi22x   A1=eco_both_n_11 A2=eco_high_carry_n_11 Y=eco_high_above_11

# Bit 12
gate  differ12         xor2                 A=u_occupancy.thr_min[12] B=u_occupancy.thr_max[12] X=eco_differ_12
gate  low_above12      mux2                 A0=eco_low_above_11 A1=u_occupancy.thr_min[12] S=eco_differ_12 X=eco_low_above_12
gate  high_above12     mux2                 A0=eco_high_above_11 A1=u_occupancy.thr_min[12] S=eco_differ_12 X=eco_high_above_12

# Bit 13
gate  invert13         inv2|inv4|inv4x      A=u_occupancy.thr_max[13] Y=eco_invert_13
gate  both13           nand2|nand2x         A=u_occupancy.thr_min[13] B=eco_invert_13 Y=eco_both_n_13
gate  low_carry13      oai21|oai21x         A1=u_occupancy.thr_min[13] A2=eco_invert_13 B1=eco_low_above_12 Y=eco_low_carry_n_13
gate  low_above13      aoi21|aoi22|aoi22x   A1=eco_both_n_13 A2=eco_low_carry_n_13 Y=eco_low_above_13
gate  high_carry13     oai21|oai21x         A1=u_occupancy.thr_min[13] A2=eco_invert_13 B1=eco_high_above_12 Y=eco_high_carry_n_13
gate  high_above13     aoi21|aoi22|aoi22x   A1=eco_both_n_13 A2=eco_high_carry_n_13 Y=eco_high_above_13

# Bit 14
gate  equal14          xor2                 A=u_occupancy.thr_min[14] B=u_occupancy.thr_max[14]$_DFF_PN1_/Q X=eco_equal_14
gate  low_above14      mux2                 A0=u_occupancy.thr_min[14] A1=eco_low_above_13 S=eco_equal_14 X=eco_low_above_14
gate  high_above14     mux2                 A0=u_occupancy.thr_min[14] A1=eco_high_above_13 S=eco_equal_14 X=eco_high_above_14

# Bit 15
gate  invert15         inv2|inv4|inv4x      A=u_occupancy.thr_min[15] Y=eco_invert_15
gate  both15           nand2|nand2x         A=u_occupancy.thr_max[15] B=eco_invert_15 Y=eco_both_n_15
gate  low_carry15      oai21|oai21x         A1=u_occupancy.thr_max[15] A2=eco_invert_15 B1=eco_low_above_14 Y=eco_low_carry_n_15
gate  low_above15      aoi21|aoi22|aoi22x   A1=eco_both_n_15 A2=eco_low_carry_n_15 Y=eco_low_above_15
gate  high_carry15     oai21|oai21x         A1=u_occupancy.thr_max[15] A2=eco_invert_15 B1=eco_high_above_14 Y=eco_high_carry_n_15
gate  high_above15     aoi21|aoi22|aoi22x   A1=eco_both_n_15 A2=eco_high_carry_n_15 Y=eco_high_above_15

# Lower byte picks the upper byte's result
gate  crossed          mux2                 A0=eco_low_above_15 A1=eco_high_above_15 S=eco_above_7 X=eco_crossed

# Select of THR_MAX
gate  take_n           aoi21                A1=u_occupancy.below_min A2=eco_crossed B1=u_occupancy.above_max Y=eco_take_max_n
gate  take             inv2|inv4|inv4x      A=eco_take_max_n Y=eco_take_max

# Loads of above_max onto the new select, its scan path aside
move  u_occupancy.above_max  eco_take_max  except SCD
