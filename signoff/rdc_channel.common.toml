# The partition's bench is the top's (design.json bench.instance), which
# holds the SRAMs; the partition itself has none.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chains after the floorplan"

# PORT BUDGETS
# The partition's own budgets, derived from the top's paths in the
# specification's interface section. Those of the top's own sclk paths
# (on_tape, sclk_rst_n, nbr_*, dec_*) take a share of the grade's period and
# stand in each level's configuration.

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "cfg_pending"
modes = ["func"]
output_ns = [0.0, 20.0]

# The reset and node number of the ring domain come from the top's rclk
# registers, with half the period on each side as for the ring.
[[timing.port]]
name = ["rclk_rst_n", "node_id"]
modes = ["func"]
input_ns = [0.0, 20.0]

# In func a chain's links are paths of its own domain, so its ports take 20%
# of that clock's period (chain 0 on sclk, chain 1 on rclk).
[[timing.port]]
name = ["scan_in[0]", "scan_out[0]"]
modes = ["func"]
input_ns = [0.0, 1.736]
output_ns = [0.0, 1.736]

[[timing.port]]
name = ["scan_in[1]", "scan_out[1]"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# In shift and capture tck reaches every register, and the tester holds the
# functional ports, which keep 20% of the tck period like the scan ports and
# scan_en.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.copy_req", "u_ring_node.copy_ack", "u_ring_node.reset_flag", "u_ring_node.reset_flag_ack", "u_ring_node.snap_req", "u_ring_node.snap_ack", "u_timing.phase_sat"]
reason = "the four-phase handshakes of the configuration copy, the sclk-reset flag and the snapshot, and the sticky phase flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.copy_addr_held", "u_ring_node.copy_data_held"]
to = ["u_ring_node.cfg_addr", "u_ring_node.cfg_data"]
reason = "index and data of a copy are held under the request and taken in sclk on the request's synchronized edge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.bank"]
to = ["u_ring_node.snap_held"]
reason = "the snapshot bank is held in sclk after the request and taken in rclk on the synchronized acknowledge"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates take scan_en as their test enable, so test_mode only completes the scan interface that the top drives"
