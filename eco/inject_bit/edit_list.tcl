# =============================================================================
# edit_list.tcl  Gate edits of the INJECT_BIT change on the routed top
# =============================================================================

# Synthesis renames every logic cell, so each edit names registers, ports and
# the nets that hold an RTL name. The register names are those of the
# resynthesized RTL, which the equivalence check compares register by
# register. SDFHx1 has only QN, so every register is read inverted.

# =============================================================================
# Fabric side on hclk
# =============================================================================

# INJECT_BIT register
foreach bit {0 1 2 3 4} {
  flop [format {u_ahb_regs.inject_bit[%d]$_SDFFE_PN0P_} $bit] \
       CLK [clock_of u_ahb_regs.inject_request] SE [scan_enable_of u_ahb_regs.inject_request] \
       D eco_bit_d_$bit QN eco_bit_n_$bit
  gate eco_bit_$bit INVx2_ASAP7_75t_R A eco_bit_n_$bit Y eco_inject_bit_$bit
}
scan_insert u_ahb_regs.inject_request [lmap bit {0 1 2 3 4} {format {u_ahb_regs.inject_bit[%d]$_SDFFE_PN0P_} $bit}]

# Address phase: 0x01C is legal now, so the legality flop drops the index term
gate eco_legal_low   OR5x1_ASAP7_75t_R A [input_net {hsize[2]}] B [input_net {hsize[0]}] C [input_net {haddr[0]}] \
                                       D [input_net {haddr[1]}] E [input_net {haddr[6]}] Y eco_legal_low
gate eco_legal_high  OR5x1_ASAP7_75t_R A [input_net {haddr[7]}] B [input_net {haddr[8]}] C [input_net {haddr[9]}] \
                                       D [input_net {haddr[10]}] E [input_net {haddr[11]}] Y eco_legal_high
gate eco_legal_zero  NOR2x1_ASAP7_75t_R A eco_legal_low B eco_legal_high Y eco_legal_zero
gate eco_legal       AND2x2_ASAP7_75t_R A eco_legal_zero B [input_net {hsize[1]}] Y eco_legal
rewire u_ahb_regs.phase_legal D eco_legal

# Decode of index 7 in a legal transfer
gate eco_index_low   NOR3x1_ASAP7_75t_R A [q_n {u_ahb_regs.phase_index[2]}] B [q_n {u_ahb_regs.phase_index[1]}] \
                                        C [q_n {u_ahb_regs.phase_index[0]}] Y eco_index_low
gate eco_index       AND2x2_ASAP7_75t_R A eco_index_low B [q_n {u_ahb_regs.phase_index[3]}] Y eco_index
gate eco_accepted    NOR2x1_ASAP7_75t_R A [q_n u_ahb_regs.phase_active] B [q_n u_ahb_regs.phase_legal] Y eco_accepted
gate eco_hit_n       NAND2x1_ASAP7_75t_R A eco_accepted B eco_index Y eco_hit_n
gate eco_write       NOR2x1_ASAP7_75t_R A eco_hit_n B [q_n u_ahb_regs.phase_write] Y eco_write
gate eco_phase_write INVx1_ASAP7_75t_R A [q_n u_ahb_regs.phase_write] Y eco_phase_write
gate eco_read        NOR2x1_ASAP7_75t_R A eco_hit_n B eco_phase_write Y eco_read

# Writes while an INJECT is pending get ERROR
gate eco_pending     NAND2x1_ASAP7_75t_R A [q_n u_ahb_regs.inject_request] B [q_n {u_ahb_regs.handshake_sync.q[1]}] Y eco_pending
gate eco_idle        AND2x2_ASAP7_75t_R A [q_n u_ahb_regs.inject_request] B [q_n {u_ahb_regs.handshake_sync.q[1]}] Y eco_idle
gate eco_refused     AND2x2_ASAP7_75t_R A eco_write B eco_pending Y eco_refused
gate eco_refused_n   NAND2x1_ASAP7_75t_R A eco_write B eco_pending Y eco_refused_n
gate eco_accept      AND2x2_ASAP7_75t_R A eco_write B eco_idle Y eco_accept
gate eco_accept_n    INVx1_ASAP7_75t_R A eco_accept Y eco_accept_n

# Register write with the synchronous fabric reset
gate eco_reset       INVx1_ASAP7_75t_R A [input_net hresetn] Y eco_reset
foreach bit {0 1 2 3 4} {
  gate eco_bit_mux_$bit AOI22x1_ASAP7_75t_R A1 eco_accept A2 [input_net [format {hwdata[%d]} $bit]] \
                                           B1 eco_accept_n B2 eco_inject_bit_$bit Y eco_bit_mux_$bit
  gate eco_bit_next_$bit NOR2x1_ASAP7_75t_R A eco_bit_mux_$bit B eco_reset Y eco_bit_d_$bit
}

# Response: ERROR takes two cycles, the first with hreadyout low
gate eco_ready       AND2x2_ASAP7_75t_R A [output_net hreadyout] B eco_refused_n Y eco_ready
drive_output hreadyout eco_ready
gate eco_response    OR2x2_ASAP7_75t_R A [output_net hresp] B eco_refused Y eco_response
drive_output hresp eco_response
gate eco_tail_set    AND2x2_ASAP7_75t_R A eco_refused B [input_net hresetn] Y eco_tail_set
gate eco_tail        OR2x2_ASAP7_75t_R A [d_net u_ahb_regs.error_tail] B eco_tail_set Y eco_tail
rewire u_ahb_regs.error_tail D eco_tail

# Read data: index 7 read 0 before, so the field is ORed in
foreach bit {0 1 2 3 4} {
  gate eco_read_$bit AO21x1_ASAP7_75t_R A1 eco_read A2 eco_inject_bit_$bit B [output_net [format {hrdata[%d]} $bit]] Y eco_read_$bit
  drive_output [format {hrdata[%d]} $bit] eco_read_$bit
}

# =============================================================================
# Core side on clk
# =============================================================================

# The core's copy of BIT, held data of the INJECT handshake
foreach bit {0 1 2 3 4} {
  flop [format {u_checker.inject_select[%d]$_SDFFE_PP0P_} $bit] \
       CLK [clock_of u_checker.inject_armed] SE [scan_enable_of u_checker.inject_armed] \
       D eco_select_d_$bit QN eco_select_n_$bit
  gate eco_select_$bit INVx1_ASAP7_75t_R A eco_select_n_$bit Y eco_select_$bit
}
scan_insert u_checker.inject_armed [lmap bit {0 1 2 3 4} {format {u_checker.inject_select[%d]$_SDFFE_PP0P_} $bit}]

# Compare completes: replay done and the replay buffer's drained result valid
gate eco_buffer      INVx1_ASAP7_75t_R A [q_n u_checker.replay_buffer] Y eco_buffer
gate eco_drained_n   AO22x1_ASAP7_75t_R A1 eco_buffer A2 [q_n {u_checker.g_drained[1].valid_q}] \
                                       B1 [q_n u_checker.replay_buffer] B2 [q_n {u_checker.g_drained[0].valid_q}] Y eco_drained_n
gate eco_compare     NOR2x1_ASAP7_75t_R A [q_n u_checker.replay_done] B eco_drained_n Y eco_compare

# An arming takes the bit while nothing is armed or on a compare's edge
gate eco_acknowledge INVx1_ASAP7_75t_R A [q_n u_checker.inject_acknowledge] Y eco_acknowledge
gate eco_arm         NOR2x1_ASAP7_75t_R A [q_n u_checker.inject_sync.q] B eco_acknowledge Y eco_arm
gate eco_load        OA21x2_ASAP7_75t_R A1 [q_n u_checker.inject_armed] A2 eco_compare B eco_arm Y eco_load
gate eco_load_n      INVx1_ASAP7_75t_R A eco_load Y eco_load_n

# rst_n and hresetn both clear it, as they clear the armed inversion
gate eco_fabric_run  INVx1_ASAP7_75t_R A [q_n u_fabric_reset_sync.q] Y eco_fabric_run
gate eco_core_reset  NAND2x1_ASAP7_75t_R A [q_n u_sequencer.spine_reset] B eco_fabric_run Y eco_core_reset
foreach bit {0 1 2 3 4} {
  gate eco_select_mux_$bit AOI22x1_ASAP7_75t_R A1 eco_load A2 eco_inject_bit_$bit \
                                              B1 eco_load_n B2 eco_select_$bit Y eco_select_mux_$bit
  gate eco_select_next_$bit NOR2x1_ASAP7_75t_R A eco_select_mux_$bit B eco_core_reset Y eco_select_d_$bit
}

# Decode of the armed bit
gate eco_armed       INVx1_ASAP7_75t_R A [q_n u_checker.inject_armed] Y eco_armed
set select_low  {{eco_select_1 eco_select_0} {eco_select_1 eco_select_n_0} {eco_select_n_1 eco_select_0} {eco_select_n_1 eco_select_n_0}}
foreach low {0 1 2 3} pair $select_low {
  gate eco_low_$low NOR2x1_ASAP7_75t_R A [lindex $pair 0] B [lindex $pair 1] Y eco_low_$low
}
foreach high {0 1 2 3 4 5 6 7} {
  set literals {}
  foreach bit {2 3 4} {
    lappend literals [expr {($high >> ($bit - 2)) & 1 ? "eco_select_$bit" : "eco_select_n_$bit"}]
  }
  gate eco_high_$high AND4x1_ASAP7_75t_R A eco_armed B [lindex $literals 0] C [lindex $literals 1] \
                                        D [lindex $literals 2] Y eco_high_$high
}

# Bit 0 keeps the compare's own XOR, which now takes the decoded select
gate eco_flip_n_0 NAND2x1_ASAP7_75t_R A eco_low_0 B eco_high_0 Y eco_flip_n_0
rewire_from {u_checker.replayed_final[0]} u_checker.inject_armed eco_flip_n_0

# Bits 1 to 31: one XOR on the replayed result's loads
for {set bit 1} {$bit < 32} {incr bit} {
  gate eco_flip_$bit AND2x2_ASAP7_75t_R A eco_low_[expr {$bit % 4}] B eco_high_[expr {$bit / 4}] Y eco_flip_$bit
  insert_on_loads [format {u_checker.replayed[%d]} $bit] eco_replayed_$bit XOR2x2_ASAP7_75t_R A B eco_flip_$bit Y
}
