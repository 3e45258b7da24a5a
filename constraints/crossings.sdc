# Clock crossings and asynchronous resets

# The four clocks are asynchronous. Every path between two of them passes a
# synchronizer, or carries data that a synchronized handshake or toggle holds
# stable, or a Gray count. Such a path keeps a setup bound and loses its hold
# check. The bound is one period of the faster clock of the pair, counted from
# the launching clock pin. Bits of a Gray count or of held data then land within
# one sample of each other, and held data lands before the synchronized
# qualifier that admits it, which takes at least one more destination period.
proc crossing_bound {from to} {
  set from_period [get_property [get_clocks $from] period]
  set to_period [get_property [get_clocks $to] period]
  expr {min($from_period, $to_period)}
}

# Bound the start token toggle with its index, the half handover toggles with their flags, and the core reset into the mirror domain.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mir] [crossing_bound clk_core clk_mir]
# Drop hold on core to mirror crossings, which synchronizers or held data make safe at any skew.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mir]

# Bound the half release and miss toggles, the missed token's index, and the mirror reset into the core domain.
set_max_delay -ignore_clock_latency -from [get_clocks clk_mir] -to [get_clocks clk_core] [crossing_bound clk_mir clk_core]
# Drop hold on mirror to core crossings, which synchronizers or held data make safe at any skew.
set_false_path -hold -from [get_clocks clk_mir] -to [get_clocks clk_core]

# Bound the commit request and the shadow registers that it holds stable into the core domain.
set_max_delay -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core] [crossing_bound clk_apb clk_core]
# Drop hold on APB to core crossings, which synchronizers or held data make safe at any skew.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]

# Bound the commit acknowledge, the Gray counts of framing errors and drops, and the core reset into the APB domain.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb] [crossing_bound clk_core clk_apb]
# Drop hold on core to APB crossings, which synchronizers and Gray counts make safe at any skew.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# Bound the Gray counts of misses and cuts and the mirror reset into the APB domain.
set_max_delay -ignore_clock_latency -from [get_clocks clk_mir] -to [get_clocks clk_apb] [crossing_bound clk_mir clk_apb]
# Drop hold on mirror to APB crossings, which synchronizers and Gray counts make safe at any skew.
set_false_path -hold -from [get_clocks clk_mir] -to [get_clocks clk_apb]

# Bound the sample toggle, the sample that it holds stable and the actuator reset into the core domain.
set_max_delay -ignore_clock_latency -from [get_clocks clk_act] -to [get_clocks clk_core] [crossing_bound clk_act clk_core]
# Drop hold on actuator to core crossings, which synchronizers or held data make safe at any skew.
set_false_path -hold -from [get_clocks clk_act] -to [get_clocks clk_core]

# Each reset port enters only the 2-flop reset_sync of its own domain, which
# takes any arrival. The bound of one period of that clock keeps the wire from
# the pin short and the reset's latency known.

# Bound the asynchronous core reset to one clk_core period.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] [get_property [get_clocks clk_core] period]
# Drop hold on the core reset, whose synchronizer makes any arrival safe.
set_false_path -hold -from [get_ports rst_core_n]

# Bound the asynchronous mirror reset to one clk_mir period.
set_max_delay -ignore_clock_latency -from [get_ports rst_mir_n] [get_property [get_clocks clk_mir] period]
# Drop hold on the mirror reset, whose synchronizer makes any arrival safe.
set_false_path -hold -from [get_ports rst_mir_n]

# Bound the asynchronous APB reset to one clk_apb period.
set_max_delay -ignore_clock_latency -from [get_ports rst_apb_n] [get_property [get_clocks clk_apb] period]
# Drop hold on the APB reset, whose synchronizer makes any arrival safe.
set_false_path -hold -from [get_ports rst_apb_n]

# Bound the asynchronous actuator reset to one clk_act period.
set_max_delay -ignore_clock_latency -from [get_ports rst_act_n] [get_property [get_clocks clk_act] period]
# Drop hold on the actuator reset, whose synchronizer makes any arrival safe.
set_false_path -hold -from [get_ports rst_act_n]
