// the delayed signals of $setuphold become copies of their inputs in Verilator 5.046, but those of
// $recrem stay undriven, which would hold every kit flop and latch with a reset in reset
module power_recrem (
  input  wire signal,
  output wire delayed
);
  assign delayed = signal;
endmodule

bind sg13g2_dfrbp_1 power_recrem u_recrem (.signal(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_dfrbp_2 power_recrem u_recrem (.signal(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_dfrbpq_1 power_recrem u_recrem (.signal(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_dfrbpq_2 power_recrem u_recrem (.signal(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_sdfrbp_1 power_recrem u_recrem (.signal(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_sdfrbp_2 power_recrem u_recrem (.signal(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_sdfrbpq_1 power_recrem u_recrem (.signal(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_sdfrbpq_2 power_recrem u_recrem (.signal(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_sdfbbp_1 power_recrem u_recrem (.signal(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_sdfbbp_1 power_recrem u_recrem_set (.signal(SET_B), .delayed(delayed_SET_B));
bind sg13g2_dlhr_1 power_recrem u_recrem (.signal(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_dlhrq_1 power_recrem u_recrem (.signal(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_dllr_1 power_recrem u_recrem (.signal(RESET_B), .delayed(delayed_RESET_B));
bind sg13g2_dllrq_1 power_recrem u_recrem (.signal(RESET_B), .delayed(delayed_RESET_B));
