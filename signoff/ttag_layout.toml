[files]
synth = "build/ttag/1_synth/ttag.v"
odb = "build/ttag/final/ttag.odb"
gds = "build/ttag/final/ttag.gds"

# SRAMS
# The Liberty copies have no internal power or leakage, so that macro_mw alone gives each macro's power.
[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]
lib = { slow = "build/ttag/sram_lib/fakeram7_64x28.lib", typical = "build/ttag/sram_lib/fakeram7_64x28.lib", fast = "build/ttag/sram_lib/fakeram7_64x28.lib" }

[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/ttag/sram_lib/fakeram_256x128.lib", typical = "build/ttag/sram_lib/fakeram_256x128.lib", fast = "build/ttag/sram_lib/fakeram_256x128.lib" }

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["ring_predictor_enable", "snapshot_acknowledge", "snapshot_request"]
reason = "predictor enable and the four-phase snapshot handshake levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_reset_sync.first_stage"]
modes = ["func", "shift"]
reason = "asynchronous ring reset, asserted and released through its own synchronizer, which scan does not bypass in either mode"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage"]
modes = ["func", "shift"]
reason = "asynchronous core reset, asserted and released through its own synchronizer, which scan does not bypass in either mode"

[[crossing]]
scheme = "qualified"
from = ["snapshot"]
to = ["u_ring.shift_register"]
reason = "the counter snapshot is held from the acknowledge until the request falls, and the ring loads it only while the synchronized acknowledge is high"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; scan_en is held low in functional mode"

# BUMPS
# Feed points on the M9 straps under each 16 um bump of the 50 um checkerboard, written by flow/bumps.py.
[power]
# The power-virus window of the workload run
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
sources.VDD = [["M9", 32.350, 19.000], ["M9", 32.350, 22.000], ["M9", 32.350, 25.000], ["M9", 32.350, 28.000], ["M9", 32.350, 31.000], ["M9", 22.500, 19.000], ["M9", 22.500, 22.000], ["M9", 22.500, 25.000], ["M9", 22.500, 28.000], ["M9", 22.500, 31.000], ["M9", 122.500, 19.000], ["M9", 122.500, 22.000], ["M9", 122.500, 25.000], ["M9", 122.500, 28.000], ["M9", 122.500, 31.000], ["M9", 82.350, 69.000], ["M9", 82.350, 72.000], ["M9", 82.350, 75.000], ["M9", 82.350, 78.000], ["M9", 82.350, 81.000], ["M9", 72.500, 69.000], ["M9", 72.500, 72.000], ["M9", 72.500, 75.000], ["M9", 72.500, 78.000], ["M9", 72.500, 81.000], ["M9", 32.350, 119.000], ["M9", 32.350, 122.000], ["M9", 32.350, 125.000], ["M9", 32.350, 128.000], ["M9", 32.350, 131.000], ["M9", 22.500, 119.000], ["M9", 22.500, 122.000], ["M9", 22.500, 125.000], ["M9", 22.500, 128.000], ["M9", 22.500, 131.000], ["M9", 122.500, 119.000], ["M9", 122.500, 122.000], ["M9", 122.500, 125.000], ["M9", 122.500, 128.000], ["M9", 122.500, 131.000], ["M9", 82.350, 169.000], ["M9", 82.350, 172.000], ["M9", 82.350, 175.000], ["M9", 82.350, 178.000], ["M9", 82.350, 181.000], ["M9", 72.500, 169.000], ["M9", 72.500, 172.000], ["M9", 72.500, 175.000], ["M9", 72.500, 178.000], ["M9", 72.500, 181.000]]
sources.VSS = [["M9", 77.500, 19.000], ["M9", 77.500, 22.000], ["M9", 77.500, 25.000], ["M9", 77.500, 28.000], ["M9", 77.500, 31.000], ["M9", 67.650, 19.000], ["M9", 67.650, 22.000], ["M9", 67.650, 25.000], ["M9", 67.650, 28.000], ["M9", 67.650, 31.000], ["M9", 27.500, 69.000], ["M9", 27.500, 72.000], ["M9", 27.500, 75.000], ["M9", 27.500, 78.000], ["M9", 27.500, 81.000], ["M9", 17.650, 69.000], ["M9", 17.650, 72.000], ["M9", 17.650, 75.000], ["M9", 17.650, 78.000], ["M9", 17.650, 81.000], ["M9", 127.500, 69.000], ["M9", 127.500, 72.000], ["M9", 127.500, 75.000], ["M9", 127.500, 78.000], ["M9", 127.500, 81.000], ["M9", 117.650, 69.000], ["M9", 117.650, 72.000], ["M9", 117.650, 75.000], ["M9", 117.650, 78.000], ["M9", 117.650, 81.000], ["M9", 77.500, 119.000], ["M9", 77.500, 122.000], ["M9", 77.500, 125.000], ["M9", 77.500, 128.000], ["M9", 77.500, 131.000], ["M9", 67.650, 119.000], ["M9", 67.650, 122.000], ["M9", 67.650, 125.000], ["M9", 67.650, 128.000], ["M9", 67.650, 131.000], ["M9", 27.500, 169.000], ["M9", 27.500, 171.200], ["M9", 27.500, 173.400], ["M9", 27.500, 175.600], ["M9", 27.500, 177.800], ["M9", 17.650, 169.000], ["M9", 17.650, 171.200], ["M9", 17.650, 173.400], ["M9", 17.650, 175.600], ["M9", 17.650, 177.800], ["M9", 127.500, 169.000], ["M9", 127.500, 171.200], ["M9", 127.500, 173.400], ["M9", 127.500, 175.600], ["M9", 127.500, 177.800], ["M9", 117.650, 169.000], ["M9", 117.650, 171.200], ["M9", 117.650, 173.400], ["M9", 117.650, 175.600], ["M9", 117.650, 177.800]]
