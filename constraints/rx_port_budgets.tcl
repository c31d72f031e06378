# PORT BUDGETS
# The top's share of each group of partition ports in func, in ps against the
# mean clock arrival at the partition's registers, as derived in the physical
# plan (Partition budgets). For an input, the latest and the earliest arrival
# that the top delivers at the pin. For an output, the time that the top's
# side takes after the pin, and the hold that it asks of the partition as a
# minimum output delay. The crossbar beats are split, because the control
# bits feed the top's credit counters in the same cycle and the data bits
# only a register.
set partition_budgets {
  {PHY                 input  {phy_*}                                         516   0}
  {{crossbar control}  output {xbar_valid xbar_first xbar_last xbar_vc* xbar_cancel} 610  -8}
  {{crossbar data}     output {xbar_data*}                                    550 -32}
  {{credit count}      input  {xbar_credit_count*}                            556  20}
  {{ACK, NAK, credits} output {tx_*}                                          603 -18}
  {configuration       input  {cfg_*}                                         600   0}
  {status              output {sts_*}                                         560 -33}
  {reset               input  {rst_n}                                         484  20}
  {{scan in}           input  {scan_in*}                                      585  26}
  {{scan out}          output {scan_out*}                                     586  38}
}

# CROSS-LEVEL VARIATION
# The partition alone times its boundary from an ideal clock at its pin. In
# the cluster the top's clock to that pin, 247 ps at the slow corner and 153 ps
# at the fast one, is derated 5% each way with no common path. Run 24's flat
# timing, against the partition alone on every pin of the four copies, asked
# at most 24.1 ps of setup on an input (credit count) and 24.0 ps on an output
# (crossbar data), and 18.2 ps of hold on an output (crossbar control). Inputs
# needed no hold. Each allowance is that need and a few picoseconds. Scan in
# and reset needed 31.2 and 34.3 ps, from the top's slow edges at one copy's
# pins, and their partition slack (49.0 and 208.1 ps) covers it.
set budget_allowance {input_setup 30 output_setup 27 input_hold 0 output_hold 21}

# UNREAD INPUTS
# The marker period is a multiple of four words, so its two low bits are never
# read. The flat check leaves them out, and fails if a path ever crosses them.
set unread_partition_inputs {cfg_marker_period[0] cfg_marker_period[1]}
