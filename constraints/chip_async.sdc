# encoder
set encoder [get_ports {enc_a enc_b enc_z}]
# each encoder line is asynchronous and meets only the first stage of its synchronizer, and the bound keeps an edge within six core cycles of the angle
set_max_delay 2.5 -ignore_clock_latency -from $encoder
# an asynchronous input has no hold relation to the clock that samples it
set_false_path -hold -from $encoder

# chip reset
set reset_flops [get_pins {u_core.u_clock_reset.u_*_reset_sync.stage*/RESET_B u_core.u_spi.request*/RESET_B u_core.u_spi.frame_start*/RESET_B}]
# rst_n is asynchronous, and the bound covers its release at the reset synchronizers and at the spi toggles
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n] -to $reset_flops
# the assertion is asynchronous, so removal against the sampling clock is meaningless
set_false_path -hold -from [get_ports rst_n] -to $reset_flops

# interrupt
# irq is a level that the host reads without a clock, so it is bounded from its register rather than timed to an edge
set_max_delay 8.5 -ignore_clock_latency -to [get_ports irq]
