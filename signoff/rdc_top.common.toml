# The settings that every configuration of the top shares. Its modes'
# constraints, the partition's views and the SRAM follow the part and stand in
# each configuration.

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chains after the floorplan"

# PORT BUDGETS
# Drivers and loads of every port, and the test ports, which the project sets.

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# In func a chain's links are paths of its own domain, so its ports take 20%
# of that clock's period. The even bits feed the partitions' chains 0 and bit 8
# the top's own chain, all on sclk. Bit 9 is the top's dclk chain, and the odd
# bits up to 7 and bit 10 are the rclk chains.
[[timing.port]]
name = ["scan_in[0]", "scan_in[2]", "scan_in[4]", "scan_in[6]", "scan_in[8]",
        "scan_out[0]", "scan_out[2]", "scan_out[4]", "scan_out[6]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 1.736]
output_ns = [0.0, 1.736]

[[timing.port]]
name = ["scan_in[9]", "scan_out[9]"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in[1]", "scan_in[3]", "scan_in[5]", "scan_in[7]", "scan_in[10]",
        "scan_out[1]", "scan_out[3]", "scan_out[5]", "scan_out[7]", "scan_out[10]"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# In shift and capture tck reaches every register through the clock muxes,
# and the tester holds the functional ports, which keep 20% of the tck period
# like the scan ports and scan_en.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_channel_*.cfg_pending", "u_ring_node.copy_request", "u_ring_node.copy_ack", "u_ring_node.flag", "u_ring_node.flag_ack", "u_ring_node.snapshot_request", "u_ring_node.snapshot_ack", "u_segment_*_*.full", "u_segment_*_*.owned"]
reason = "the partitions' configuration requests, the four-phase handshakes of the top's configuration copy, sclk-reset flag and snapshot, and each buffer's full and owned flags, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["sclk_rst_n"]
to = ["u_sclk_rst_sync.stage1", "u_sclk_rst_sync.stage2"]
modes = ["func"]
reason = "asserted at once and released through the sclk reset synchronizer, which test_mode bypasses in shift and capture"

[[crossing]]
scheme = "reset"
from = ["dclk_rst_n"]
to = ["u_dclk_rst_sync.stage1", "u_dclk_rst_sync.stage2"]
modes = ["func"]
reason = "asserted at once and released through the dclk reset synchronizer, which test_mode bypasses in shift and capture"

[[crossing]]
scheme = "reset"
from = ["rclk_rst_n"]
to = ["u_rclk_rst_sync.stage1", "u_rclk_rst_sync.stage2"]
modes = ["func"]
reason = "asserted at once and released through the rclk reset synchronizer, which test_mode bypasses in shift and capture"

# In capture test_mode bypasses the reset synchronizers, so each raw reset
# reaches its domain's clear pins straight. The tester releases it on tck with
# the 8 ns budget of the other held inputs, which sign-off times as recovery
# and removal.
[[crossing]]
scheme = "other"
from = ["sclk_rst_n"]
modes = ["capture"]
reason = "test_mode bypasses the sclk reset synchronizer in capture, and the release on tck is timed at the clears as recovery and removal"

[[crossing]]
scheme = "other"
from = ["dclk_rst_n"]
modes = ["capture"]
reason = "test_mode bypasses the dclk reset synchronizer in capture, and the release on tck is timed at the clears as recovery and removal"

[[crossing]]
scheme = "other"
from = ["rclk_rst_n"]
modes = ["capture"]
reason = "test_mode bypasses the rclk reset synchronizer in capture, and the release on tck is timed at the clears as recovery and removal"

[[crossing]]
scheme = "qualified"
from = ["u_segment_*_*.write_words", "u_segment_*_*.write_bits", "u_segment_*_*.write_seq"]
to = ["u_segment_*_*.desc_words", "u_segment_*_*.desc_bits", "u_segment_*_*.desc_seq"]
reason = "the segment descriptor is written at close and stays until the buffer is reused, and the reader copies it when its synchronized full flag rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_overflow", "u_ring_node.held_drum"]
to = ["u_ring_node.snap_overflow", "u_ring_node.snap_drum"]
reason = "the snapshot is held in sclk after the request and taken in rclk on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.copy_index", "u_ring_node.copy_data"]
to = ["u_ring_node.head_enable", "u_ring_node.window_delay", "u_ring_node.window_falling", "u_ring_node.window_length"]
reason = "index and data of a copy have no reset and are held under the request, so an rclk reset cannot change them while sclk takes them on the request's synchronized edge"
