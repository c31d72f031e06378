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
  {{crossbar data}     output {xbar_data*}                                    560 -32}
  {{credit count}      input  {xbar_credit_count*}                            556  20}
  {{ACK, NAK, credits} output {tx_*}                                          603 -18}
  {configuration       input  {cfg_*}                                         600   0}
  {status              output {sts_*}                                         571 -33}
  {reset               input  {rst_n}                                         484  20}
  {{scan in}           input  {scan_in*}                                      590  26}
  {{scan out}          output {scan_out*}                                     586  38}
}

# CROSS-LEVEL VARIATION
# The partition alone times its boundary from an ideal clock at its pin. In
# the cluster the top's clock to that pin, 247 ps at the slow corner and 153 ps
# at the fast one, is derated 5% each way with no common path, and run 22 read
# 17 to 28 ps more on the partition's side of a setup path in flat timing than
# alone, and 24 ps less hold at an output. Input hold read 7 to 15 ps more
# alone. The partition's SDC therefore adds these to the top's share.
set budget_allowance {setup 30 output_hold 25 input_hold 0}

# UNREAD INPUTS
# The marker period is a multiple of four words, so its two low bits are never
# read. The flat check leaves them out, and fails if a path ever crosses them.
set unread_partition_inputs {cfg_marker_period[0] cfg_marker_period[1]}
