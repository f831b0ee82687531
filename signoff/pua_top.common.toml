# Sikasso-PUA top level sign-off, common part
# The base top and its metal-only fix share these modes, ports, macros, power
# sources, crossings and allows.
[vars]
slice = "build/pua_slice/results/ihp-sg13g2/pua_slice/eco"

[[mode]]
name = "func"
sdc = ["constraints/pua_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pua_top_shift.sdc"]

# Scan and test ports, a quarter of the period outside the block
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "test_mode"
input_pct = [0.0, 25.0]

# Shift keeps the functional budgets of the lanes and the ring
[[timing.port]]
name = "in*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "cr_*"
modes = ["shift"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "dr*"
modes = ["shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_pct = [0.0, 45.0]

# The kit's main rules only, as at a release of over 10,000 cells
# Two of the extra rule decks were still running after four hours on the
# 2.9 mm die, in flat mode on one thread each, in three runs. The slice keeps
# every rule, extra ones included.
[decks]
extra_rules = false

# Grid current at the top of the supply range, with the chip's six taps per rail on the TopMetal2 straps
[power]
corner = "fast_1p32V_m40C"
sources.VDD = [["TopMetal2", 349.56, 836.34], ["TopMetal2", 1456.50, 836.34], ["TopMetal2", 2563.44, 836.34],
  ["TopMetal2", 349.56, 2316.34], ["TopMetal2", 1456.50, 2316.34], ["TopMetal2", 2563.44, 2316.34]]
sources.VSS = [["TopMetal2", 349.56, 816.34], ["TopMetal2", 1456.50, 816.34], ["TopMetal2", 2563.44, 816.34],
  ["TopMetal2", 349.56, 2336.34], ["TopMetal2", 1456.50, 2336.34], ["TopMetal2", 2563.44, 2336.34]]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The kit's own views: the platform's copies give A_DOUT a max_capacitance of 6.4e-14 pF
# The model wraps the kit's array so that the bench can hold one read-data bit
# of one bank (+stuck_bit), as a memory fault that no port can cause.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_256x64_model.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "pua_slice"
lef = "$slice/pua_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/pua_slice_slow.lib", typical = "$slice/pua_slice_typ.lib", fast = "$slice/pua_slice_fast.lib" }
report = "build/signoff/pua_slice_eco/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops replace the flops at the floorplan and are stitched into chains after global placement, in each slice and at the top"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_slice0.core_rst_n", "u_slice1.core_rst_n", "u_slice2.core_rst_n", "u_slice3.core_rst_n"]
modes = ["func"]
reason = "each slice releases the core reset through its own synchronizer, which the slice's sign-off checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "block reset pins, asserted asynchronously and released by a reset synchronizer in each domain and in each slice"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode takes every reset straight from its pin, past the synchronizers, while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.update_pending", "u_config_ring.acknowledge", "u_config_core.request", "u_status_ring.request", "u_status_core.acknowledge"]
reason = "update pending level and the request and acknowledge of the configuration and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.bundle"]
reason = "the configuration bundle is held stable from the core's request until it falls, and the core loads it on its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_status_core.snapshot"]
reason = "the status snapshot is held stable from the core's acknowledge until the request falls, and the ring copies it on its synchronized acknowledge"

# Spare record bits
[[allow]]
what = "constant_output"
names = ["dr0_data[60]", "dr0_data[61]", "dr0_data[62]", "dr0_data[63]", "dr0_data[124]", "dr0_data[125]", "dr0_data[126]", "dr0_data[127]",
         "dr1_data[60]", "dr1_data[61]", "dr1_data[62]", "dr1_data[63]", "dr1_data[124]", "dr1_data[125]", "dr1_data[126]", "dr1_data[127]",
         "dr2_data[60]", "dr2_data[61]", "dr2_data[62]", "dr2_data[63]", "dr2_data[124]", "dr2_data[125]", "dr2_data[126]", "dr2_data[127]",
         "dr3_data[60]", "dr3_data[61]", "dr3_data[62]", "dr3_data[63]", "dr3_data[124]", "dr3_data[125]", "dr3_data[126]", "dr3_data[127]"]
reason = "bits 63 to 60 of each 64-bit slot record are 0 by the drain lane's beat format, in both halves of a slot beat"
