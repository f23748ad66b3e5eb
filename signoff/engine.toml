# What both parts share: the modes, scan and the crossings. Each part's
# configuration (signoff/dlm.toml, signoff/dlm8.toml) includes it with its
# limits, design file, layout and memories.

# MODES
[[mode]]
name = "g"
sdc = ["flow/dlm_g.sdc"]

[[mode]]
name = "x"
sdc = ["flow/dlm_x.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dlm_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan; the functional modes hold scan off"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["u_clocks.u_tap_mux.on1"]
to = ["g_tap[*].u_tap.*", "u_timebase.*"]
modes = ["g"]
reason = "the tap mux's ref_2g5 enable is the tap domain's mode; it changes only at ref_2g5 edges while the mux's ref_1g gate is shut, so no tap_clk edge from ref_1g sees it move, and in x it is timed with tap_clk; the mode-step unit test checks the step and quiet window at each tap_clk edge across switches"
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in shift the raw reset pins bypass the reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["g", "x"]
reason = "asserted at once, released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["g_fifo[*].u_fifo.rd_gray", "g_fifo[*].u_fifo.wr_gray", "g_fifo[*].u_fifo.rd_alive", "u_timebase.coarse_gray",
        "u_apb.req_toggle", "u_regs.ack_toggle", "u_regs.time_load_toggle", "u_apb.tap_roles_en", "u_apb.mode_x_req",
        "u_clocks.both_on_1g", "u_clocks.both_on_x", "u_clocks.u_core_mux.grant", "u_clocks.u_core_mux.on1",
        "u_clocks.u_tap_mux.grant", "u_clocks.u_tap_mux.on1"]
reason = "event FIFO Gray pointers and liveness, the Gray-coded coarse time, the APB request and acknowledge toggles, the tap role enable, the mode select and the clock mux handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["g_fifo[*].u_fifo.wr_alive"]
reason = "the write side's reset state, asserted at once and released through a synchronizer on the read side"

[[crossing]]
scheme = "qualified"
from = ["g_fifo[*].u_fifo.g_entry[*].stored"]
reason = "FIFO words, read only below the write pointer that arrives through its Gray synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_word", "u_apb.req_window", "u_apb.req_wdata"]
reason = "request held from the request toggle until its acknowledge, and taken in the core domain on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "response held from the acknowledge toggle until the next request, and taken in the APB domain on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.time_load_high", "u_regs.time_load_low"]
reason = "time load value held from its toggle, and taken in the tap domain on the synchronized toggle while every tap is off"

[[crossing]]
scheme = "qualified"
from = ["u_apb.tap_roles"]
reason = "tap roles held while the role enable crosses through its synchronizer"

[[crossing]]
scheme = "other"
from = ["rec_ready", "u_record.rec_valid", "u_record.rec_data"]
reason = "the record port is timed against core_clk_out, the core clock forwarded at its pin, which the search traces to the reference behind the core mux rather than to core_clk"

# PORTS THAT THE LOGIC DOES NOT NEED
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-aligned, so the byte address bits are ignored as the specification states; a transfer starts on psel alone, so that one whose setup phase fell in the APB end's reset still completes, and penable carries no further information"
