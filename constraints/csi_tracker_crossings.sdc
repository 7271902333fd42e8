# TAP (tck) and BIST controller (clk) crossings, func and bist.
# tck is asynchronous to clk. Each crossing below gets one clk period as its longest delay, counted without
# clock latency, and no hold check. A synchronizer's first stage may go metastable anyway, and a held word
# is stable for many cycles before and after its qualifier is seen on the far side.

# tck to clk: the BIST and diagnosis requests, into the first stage of u_sync_request
set_max_delay 1176 -ignore_clock_latency -from [get_clocks tck] -to [get_cells u_bist_ctrl/*u_sync_request*stage1*]
set_false_path -hold -from [get_clocks tck] -to [get_cells u_bist_ctrl/*u_sync_request*stage1*]

# tck to clk: skip count and memory number, stable while the synchronized request is high
set_max_delay 1176 -ignore_clock_latency -from [get_cells {u_tap/*bist_skip* u_tap/*bist_memory*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_tap/*bist_skip* u_tap/*bist_memory*}] -to [get_clocks clk]

# clk to tck: the done flag and the diagnosis acknowledge, into the first stage of u_sync_done
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_tap/*u_sync_done*stage1*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_tap/*u_sync_done*stage1*]

# clk to tck: status and diagnosis words, stable while the synchronized done or acknowledge is high
set_max_delay 1176 -ignore_clock_latency -from [get_cells {u_bist_ctrl/*bist_status* u_bist_ctrl/*diag_word*}] -to [get_clocks tck]
set_false_path -hold -from [get_cells {u_bist_ctrl/*bist_status* u_bist_ctrl/*diag_word*}] -to [get_clocks tck]
