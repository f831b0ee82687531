# Sikasso-PUA slice sign-off, common part
design = "designs/pua_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/pua_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pua_slice_shift.sdc"]

# Scan and test ports, a quarter of the period outside the slice
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "test_mode"
input_pct = [0.0, 25.0]

# Partition ports, registered on both sides of the boundary
[[timing.port]]
name = "*"
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "sg13g2_buf_2"
load_ff = 15.0

# The kit's own views: the platform's copies give A_DOUT a max_capacitance of 6.4e-14 pF
# The model wraps the kit's array so that the bench can hold one read-data bit
# of one bank (+stuck_bit), as a memory fault that no port can cause.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_256x64_model.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The slice is tested where it stands, in the top's bench with its header SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops replace the flops at the floorplan and are stitched into four chains after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the block reset pin, asserted asynchronously and released by the slice's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode takes the reset straight from the pin, past the synchronizer, while the chains shift"

# Spare record bits
[[allow]]
what = "constant_output"
names = ["beat_data[60]", "beat_data[61]", "beat_data[62]", "beat_data[63]",
         "beat_data[124]", "beat_data[125]", "beat_data[126]", "beat_data[127]"]
reason = "bits 63 to 60 of each 64-bit drain record are spare and always zero, and the top's drain lanes do not read them"

# Slice index bits of the header
[[allow]]
what = "constant_output"
names = ["hdr_data[3]", "hdr_data[4]", "hdr_data[8]", "hdr_data[9]"]
reason = "the top bits of the die and stream fields are the slice index, which the top's header queue writes in their place, so the slice sends them as zero"

# Grid current at the top of the supply range
[power]
corner = "fast_1p32V_m40C"
