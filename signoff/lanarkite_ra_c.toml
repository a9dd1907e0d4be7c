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
  "*backlog*", "*block_coarsest*", "*all_dropped_held*",
  # leaf buffers that flow/eco_c.tcl adds beside the new logic, each on a leaf parent of its coder's gate
  "eco_c_clock_leaf_*",
  # B's gates that lost every load to the patch, written by scripts/frozen_except.py from
  # flow/eco_c.tcl's 6_eco_r1_removed.txt
  "eco_b_rebuffer_47162", "_085171_", "_111414_", "_111406_", "place21512", "_089445_", "_107254_",
  "_107242_", "_106981_", "_096984_", "_103420_", "_103415_", "_100021_", "_113108_", "_113105_",
  "_113100_", "_113092_", "_113077_", "_113072_", "_113059_", "_116252_", "_116269_", "_113311_",
  "_113310_", "_113307_", "_113304_", "_113301_", "_113298_", "_113295_", "_116174_", "_113321_",
  "_113319_", "_113314_", "_116171_", "_116180_", "_116177_", "_116179_", "_113326_", "_113325_",
  "_113323_", "_116169_", "_116266_", "_116243_", "_107166_", "_086193_", "_086191_", "_116259_",
  "_107161_", "_086203_", "_086200_", "_116255_", "_116268_", "_116291_", "eco_b_rebuffer_47163",
  "_111405_", "_110473_", "_107241_", "_106978_", "_106980_", "_103414_", "_100019_", "_100020_",
  "_113107_", "_113052_", "_113104_", "_113099_", "_113091_", "_113076_", "_113071_", "_113058_",
  "_116251_", "_113309_", "_113308_", "place22443", "_113306_", "_113305_", "_113303_", "_113302_",
  "_113300_", "_113299_", "_113297_", "_113296_", "_113294_", "_113290_", "_116173_", "_116172_",
  "_113320_", "_113318_", "_113313_", "_113312_", "_116170_", "_116176_", "_116175_", "_113324_",
  "_113322_", "_116168_", "_116167_", "_107162_", "_107165_", "_086192_", "_086190_", "_116256_",
  "_116258_", "_107160_", "_086202_", "_086195_", "_086199_", "_116254_", "_116267_", "_116290_",
  "_116197_", "_110471_", "_110472_", "_106977_", "_106974_", "_106979_", "_100012_", "_100018_",
  "_113106_", "_116250_", "place27774", "place24923", "place24924", "_107164_", "_086196_", "_107159_",
  "_086189_", "_086178_", "_116257_", "_107157_", "_086201_", "_086198_", "_116253_", "_110464_",
  "_110470_", "_106976_", "_106973_", "_106975_", "_100017_", "_100013_", "_100015_", "_113057_",
  "place22444", "place27775", "_086188_", "_086194_", "_110469_", "_110465_", "_110467_", "_106971_",
  "_106972_", "_100016_", "_100014_", "_113056_", "place22442", "_086187_", "_110468_", "_110466_",
  "_113055_", "_113054_", "_113053_",
]
reason = "revision C changes the logic of the coders' drop decision, so only B's pins, outline, placement and clock tree are frozen; the cells that the patch removed, the new flops, each on a leaf of its own coder's clock gate, and the leaf buffers added for them beside their logic are listed under except"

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
