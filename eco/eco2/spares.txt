# eco2 netlist change on release 2.0's spare cells: each spare with the nets
# on its pins (inputs not listed stay on the group's tie net), then the pins
# of release 2.0 cells moved onto the ECO's nets

# F1, read checker: RID against the held RID, ORed into the !stalled term
spare_g35_xor2   A=net665 B=_07692_ Y=eco2_r_same0
spare_g36_xor2   A=net666 B=_07691_ Y=eco2_r_same1
spare_g25_xor2   A=net667 B=_07690_ Y=eco2_r_same2
spare_g26_xor2   A=net668 B=_07502_ Y=eco2_r_same3
spare_g35_nand2  A=eco2_r_same0 B=eco2_r_same1 Y=eco2_r_differ01
spare_g25_nand2  A=eco2_r_same2 B=eco2_r_same3 Y=eco2_r_differ23
spare_g35_or2    A=eco2_r_differ01 B=eco2_r_differ23 Y=eco2_r_id_changed
spare_g25_or2    A=_33755_ B=eco2_r_id_changed Y=eco2_r_first
cut _69039_ A2 eco2_r_first

# F1, B checker: BID against the held BID, the same way
spare_g33_xor2   A=net11236 B=_07688_ Y=eco2_b_same0
spare_g32_xor2   A=net11252 B=_07687_ Y=eco2_b_same1
spare_g34_xor2   A=net10840 B=_07686_ Y=eco2_b_same2
spare_g23_xor2   A=net11014 B=_05678_ Y=eco2_b_same3
spare_g33_nand2  A=eco2_b_same0 B=eco2_b_same1 Y=eco2_b_differ01
spare_g23_nand2  A=eco2_b_same2 B=eco2_b_same3 Y=eco2_b_differ23
spare_g33_or2    A=eco2_b_differ01 B=eco2_b_differ23 Y=eco2_b_id_changed
spare_g23_or2    A=_35748_ B=eco2_b_id_changed Y=eco2_b_first
cut _71112_ B eco2_b_first

# F2: busy (the inverted idle decode) on the throttle term of each ready
spare_g17_inv    A=net9058 Y=eco2_busy
spare_g17_and2   A=_29370_ B=eco2_busy Y=eco2_rready_term
spare_g17_ao22   A1=_29359_ A2=eco2_busy Y=eco2_bready_term
cut _64186_ B eco2_rready_term
cut _64174_ B eco2_bready_term

# F3: LOCKED, preload not allocated and no preload at the write head, ORed
# into both product terms of the AO32 that forms the run's end
spare_g14_nand2  A=_03231_ B=_07761_ Y=eco2_preload_pending
spare_g14_nor2   A=_03263_ B=eco2_preload_pending Y=eco2_preload_discarded
spare_g14_or2    A=_23939_ B=eco2_preload_discarded Y=eco2_end_counts
spare_g14_ao22   A1=_23940_ A2=_23940_ B1=eco2_preload_discarded B2=eco2_preload_discarded Y=eco2_end_running
cut _57754_ B1 eco2_end_counts
cut _57754_ B2 eco2_end_running
