 AND2x2_ASAP7_75t_R case_mark_and (.A(@CUT@),
    .B(tun_out_ready),
    .Y(case_mark_next));
 DFFHQNx1_ASAP7_75t_R \u_tx_queue.case_mark_reg  (.CLK(@CLOCK@),
    .D(case_mark_next),
    .QN(case_mark_bar));
