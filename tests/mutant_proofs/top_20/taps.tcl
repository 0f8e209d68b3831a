yosys -import

set signals {current_valid group lines_done window_valid window_sol window_allowed center near far
             kernel_valid kernel_sol magnitude threshold previous current last_pair current_boundary}

foreach side {good mutant} {
  foreach signal $signals {
    connect -nounset -set ${side}_$signal u_$side.$signal
  }
}
