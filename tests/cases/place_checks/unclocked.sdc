# Deliberate test fault: the core clock left out
# expect: unclocked register
create_clock -name s_axi_aclk -period 1818 -waveform {0 909} [get_ports s_axi_aclk]
