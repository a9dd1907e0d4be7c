# Lanarkite-RA revision C, the functional ECO on revision B's final database
# C keeps B's targets, so it reads B's SDC: 60 ps hold uncertainty and 0.9 ns data transition.
include = ["signoff/lanarkite_ra.limits.toml", "signoff/lanarkite_ra.sources.toml"]
design = "design_c.json"
patience = 4

[vars]
build = "build/lanarkite_ra_c"
start = "build/lanarkite_ra_b"
stage = "7_final"

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b.sdc"]

# what the ECO may not change
[frozen]
start = "$start/7_final.odb"
keep = [
  "pins",         # the chip places both instances against the same pin shapes
  "outline",      # same die and core
  "placement",    # new cells go in free sites and no cell of B moves
  "clock_tree",   # the tree's cells, places and sinks, but for the new flops
]
except = [
  # the new flops, on leaves of their own coders' clock gates
  "*backlog*", "*block_coarsest*",
  # B's gates that lost every load to the patch (flow/eco_c.tcl reports them as 6_eco_r1_removed.txt)
  "_085171_", "_111414_", "_111406_", "place21512", "_089445_", "_107254_", "_107242_", "_106981_",
  "_096984_", "_103420_", "_103415_", "_100021_", "_111405_", "_110473_", "_107241_", "_106978_",
  "_106980_", "_103414_", "_100019_", "_100020_", "_110471_", "_110472_", "_106977_", "_106974_",
  "_106979_", "_100012_", "_100018_", "_110464_", "_110470_", "_106976_", "_106973_", "_106975_",
  "_100017_", "_100013_", "_100015_", "_110469_", "_110465_", "_110467_", "_106971_", "_106972_",
  "_100016_", "_100014_", "_110468_", "_110466_",
]
reason = "revision C changes the logic of the coders' drop decision, so only B's pins, outline, placement and clock tree are frozen; the cells that the patch removed and the new flops, each on a leaf of its own coder's clock gate, are listed under except"

# memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after placement"

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized on both edges by ra_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly"

# the ring handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.reply_ack", "u_ring_node.reply_valid", "u_ring_node.request_ack", "u_ring_node.request_pending", "u_ring_node.reset_notice", "u_ring_node.reset_notice_ack"]
reason = "four-phase request and acknowledge levels and the reset notices, each through the two flops of ra_sync"

[[crossing]]
scheme = "reset"
from = ["u_ring_node.clk_in_reset", "u_ring_node.ring_in_reset"]
reason = "each domain's reset state reaches the other domain only through ra_sync, to clear that side of the handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_hold_write", "u_ring_node.request_hold_data", "u_ring_node.request_hold_sequence", "u_ring_node.request_hold_address", "u_ring_node.reply_hold_data", "u_ring_node.reply_hold_error", "u_ring_node.reply_hold_sequence"]
reason = "held data, stable from before its request level rises until the acknowledge is seen, and read only under the synchronized request"
