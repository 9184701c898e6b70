include = ["signoff/pfr.limits.toml", "signoff/coverage.toml"]
design = "design.json"
patience = 4                   # a flat block of 150,000 cells; the equivalence and deck runs take over an hour

[vars]
build = "build/pfr"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfr_shift.sdc"]

# budgets the specification leaves to the implementation: scan ports in both modes, and the
# functional ports in shift mode, where they keep their functional budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "wr_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "rb_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "st_*"
modes = ["shift"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "egr_*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "map_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# runs of the descriptor table's area recovery hazards, of the walker's recovery order and of a core
# reset with a failed group in the walker's queue; the main
# bench's twelve runs are the most it takes, so these scripts come from tests/extra through the
# bench's +test path
[[extra_bench]]
top = "pfr_tb"
files = ["tb/pfr_tb.sv"]
plusargs = ["+test=../extra/search_order", "+test=../extra/refused_check", "+test=../extra/pairing_gone",
            "+test=../extra/pending_disturb", "+test=../extra/unrecorded_move", "+test=../extra/closing_parity",
            "+test=../extra/release_disturb", "+test=../extra/gone_member", "+test=../extra/unready_hold",
            "+test=../extra/unready_queue", "+test=../extra/failed_no_spare",
            "+test=../extra/failed_no_spare_parity", "+test=../extra/disturbed_no_spare",
            "+test=../extra/passed_no_spare", "+test=../extra/wrapped_no_spare",
            "+test=../extra/queued_reset"]

# release 2.0 goals: the specification's planned size, the die at the re-derived outline, and the
# power of release 1.1 on the same workload
[[goal]]
figure = "synth_cells"
max = 100000

[[goal]]
figure = "die_area_um2"
max = 77060

[[goal]]
figure = "power_mw"
max = 151.1

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after global placement"

[[allow]]
what = "unread_input"
names = [
  "st_status[1]", "st_status[2]", "st_status[3]", "st_status[4]", "st_status[5]", "st_status[6]", "st_status[7]", "st_status[9]",
  "st_status[10]", "st_status[11]", "st_status[12]", "st_status[13]", "st_status[14]", "st_status[15]", "st_status[17]", "st_status[18]",
  "st_status[19]", "st_status[20]", "st_status[21]", "st_status[22]", "st_status[23]", "st_status[25]", "st_status[26]", "st_status[27]",
  "st_status[28]", "st_status[29]", "st_status[30]", "st_status[31]", "st_status[33]", "st_status[34]", "st_status[35]", "st_status[36]",
  "st_status[37]", "st_status[38]", "st_status[39]", "st_status[41]", "st_status[42]", "st_status[43]", "st_status[44]", "st_status[45]",
  "st_status[46]", "st_status[47]", "st_status[49]", "st_status[50]", "st_status[51]", "st_status[52]", "st_status[53]", "st_status[54]",
  "st_status[55]", "st_status[57]", "st_status[58]", "st_status[59]", "st_status[60]", "st_status[61]", "st_status[62]", "st_status[63]",
]
reason = "bits 7:1 of each channel's status byte are ignored; the interface's program status section reads bit 0 alone"

[[allow]]
what = "unread_input"
names = ["wr_desc[83]", "wr_desc[87]", "wr_desc[122]", "wr_desc[123]", "wr_desc[124]", "wr_desc[125]", "wr_desc[126]", "wr_desc[127]"]
reason = "reserved bits of the write descriptor in the interface's descriptor table"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both resets are asynchronous at the pins and are sampled by a two-stage reset synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_crossing.request_toggle", "u_ring.u_crossing.acknowledge"]
reason = "request and acknowledge toggles of the ring access handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_reset_sync_ring.stage_second", "reset_ring"]
reason = "each domain's synchronized reset is synchronized again into the other domain to clear its half of the handshake; the core's leaves through its registered copy reset_ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write", "u_ring.address", "u_ring.write_data"]
reason = "ring access fields are held stable from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_crossing.response_error", "u_ring.u_crossing.response_data"]
reason = "the response changes only together with the acknowledge toggle, which the ring half samples through its synchronizer"

# sources where chip M8 straps, 40 um apart, cross the M7 supply straps; scripts/power_sources.py
# wrote them from the grid with M7 pairs every 10.8 um (core 388.26 x 194.13 um)
[power]
mode = "func"
sources.VDD = [
  ["M7", 5.948, 21.08], ["M7", 5.948, 61.08], ["M7", 5.948, 101.08], ["M7", 5.948, 141.08], ["M7", 5.948, 181.08], ["M7", 16.748, 21.08],
  ["M7", 16.748, 61.08], ["M7", 16.748, 101.08], ["M7", 16.748, 141.08], ["M7", 16.748, 181.08], ["M7", 27.548, 21.08], ["M7", 27.548, 61.08],
  ["M7", 27.548, 101.08], ["M7", 27.548, 141.08], ["M7", 27.548, 181.08], ["M7", 38.348, 21.08], ["M7", 38.348, 61.08], ["M7", 38.348, 101.08],
  ["M7", 38.348, 141.08], ["M7", 38.348, 181.08], ["M7", 49.148, 21.08], ["M7", 49.148, 61.08], ["M7", 49.148, 101.08], ["M7", 49.148, 141.08],
  ["M7", 49.148, 181.08], ["M7", 59.948, 21.08], ["M7", 59.948, 61.08], ["M7", 59.948, 101.08], ["M7", 59.948, 141.08], ["M7", 59.948, 181.08],
  ["M7", 70.748, 21.08], ["M7", 70.748, 61.08], ["M7", 70.748, 101.08], ["M7", 70.748, 141.08], ["M7", 70.748, 181.08], ["M7", 81.548, 21.08],
  ["M7", 81.548, 61.08], ["M7", 81.548, 101.08], ["M7", 81.548, 141.08], ["M7", 81.548, 181.08], ["M7", 92.348, 21.08], ["M7", 92.348, 61.08],
  ["M7", 92.348, 101.08], ["M7", 92.348, 141.08], ["M7", 92.348, 181.08], ["M7", 103.148, 21.08], ["M7", 103.148, 61.08], ["M7", 103.148, 101.08],
  ["M7", 103.148, 141.08], ["M7", 103.148, 181.08], ["M7", 113.948, 21.08], ["M7", 113.948, 61.08], ["M7", 113.948, 101.08], ["M7", 113.948, 141.08],
  ["M7", 113.948, 181.08], ["M7", 124.748, 21.08], ["M7", 124.748, 61.08], ["M7", 124.748, 101.08], ["M7", 124.748, 141.08], ["M7", 124.748, 181.08],
  ["M7", 135.548, 21.08], ["M7", 135.548, 61.08], ["M7", 135.548, 101.08], ["M7", 135.548, 141.08], ["M7", 135.548, 181.08], ["M7", 146.348, 21.08],
  ["M7", 146.348, 61.08], ["M7", 146.348, 101.08], ["M7", 146.348, 141.08], ["M7", 146.348, 181.08], ["M7", 157.148, 21.08], ["M7", 157.148, 61.08],
  ["M7", 157.148, 101.08], ["M7", 157.148, 141.08], ["M7", 157.148, 181.08], ["M7", 167.948, 21.08], ["M7", 167.948, 61.08], ["M7", 167.948, 101.08],
  ["M7", 167.948, 141.08], ["M7", 167.948, 181.08], ["M7", 178.748, 21.08], ["M7", 178.748, 61.08], ["M7", 178.748, 101.08], ["M7", 178.748, 141.08],
  ["M7", 178.748, 181.08], ["M7", 189.548, 21.08], ["M7", 189.548, 61.08], ["M7", 189.548, 101.08], ["M7", 189.548, 141.08], ["M7", 189.548, 181.08],
  ["M7", 200.348, 21.08], ["M7", 200.348, 61.08], ["M7", 200.348, 101.08], ["M7", 200.348, 141.08], ["M7", 200.348, 181.08], ["M7", 211.148, 21.08],
  ["M7", 211.148, 61.08], ["M7", 211.148, 101.08], ["M7", 211.148, 141.08], ["M7", 211.148, 181.08], ["M7", 221.948, 21.08], ["M7", 221.948, 61.08],
  ["M7", 221.948, 101.08], ["M7", 221.948, 141.08], ["M7", 221.948, 181.08], ["M7", 232.748, 21.08], ["M7", 232.748, 61.08], ["M7", 232.748, 101.08],
  ["M7", 232.748, 141.08], ["M7", 232.748, 181.08], ["M7", 243.548, 21.08], ["M7", 243.548, 61.08], ["M7", 243.548, 101.08], ["M7", 243.548, 141.08],
  ["M7", 243.548, 181.08], ["M7", 254.348, 21.08], ["M7", 254.348, 61.08], ["M7", 254.348, 101.08], ["M7", 254.348, 141.08], ["M7", 254.348, 181.08],
  ["M7", 265.148, 21.08], ["M7", 265.148, 61.08], ["M7", 265.148, 101.08], ["M7", 265.148, 141.08], ["M7", 265.148, 181.08], ["M7", 275.948, 21.08],
  ["M7", 275.948, 61.08], ["M7", 275.948, 101.08], ["M7", 275.948, 141.08], ["M7", 275.948, 181.08], ["M7", 286.748, 21.08], ["M7", 286.748, 61.08],
  ["M7", 286.748, 101.08], ["M7", 286.748, 141.08], ["M7", 286.748, 181.08], ["M7", 297.548, 21.08], ["M7", 297.548, 61.08], ["M7", 297.548, 101.08],
  ["M7", 297.548, 141.08], ["M7", 297.548, 181.08], ["M7", 308.348, 21.08], ["M7", 308.348, 61.08], ["M7", 308.348, 101.08], ["M7", 308.348, 141.08],
  ["M7", 308.348, 181.08], ["M7", 319.148, 21.08], ["M7", 319.148, 61.08], ["M7", 319.148, 101.08], ["M7", 319.148, 141.08], ["M7", 319.148, 181.08],
  ["M7", 329.948, 21.08], ["M7", 329.948, 61.08], ["M7", 329.948, 101.08], ["M7", 329.948, 141.08], ["M7", 329.948, 181.08], ["M7", 340.748, 21.08],
  ["M7", 340.748, 61.08], ["M7", 340.748, 101.08], ["M7", 340.748, 141.08], ["M7", 340.748, 181.08], ["M7", 351.548, 21.08], ["M7", 351.548, 61.08],
  ["M7", 351.548, 101.08], ["M7", 351.548, 141.08], ["M7", 351.548, 181.08], ["M7", 362.348, 21.08], ["M7", 362.348, 61.08], ["M7", 362.348, 101.08],
  ["M7", 362.348, 141.08], ["M7", 362.348, 181.08], ["M7", 373.148, 21.08], ["M7", 373.148, 61.08], ["M7", 373.148, 101.08], ["M7", 373.148, 141.08],
  ["M7", 373.148, 181.08], ["M7", 383.948, 21.08], ["M7", 383.948, 61.08], ["M7", 383.948, 101.08], ["M7", 383.948, 141.08], ["M7", 383.948, 181.08],
]
sources.VSS = [
  ["M7", 4.86, 21.08], ["M7", 4.86, 61.08], ["M7", 4.86, 101.08], ["M7", 4.86, 141.08], ["M7", 4.86, 181.08], ["M7", 15.66, 21.08],
  ["M7", 15.66, 61.08], ["M7", 15.66, 101.08], ["M7", 15.66, 141.08], ["M7", 15.66, 181.08], ["M7", 26.46, 21.08], ["M7", 26.46, 61.08],
  ["M7", 26.46, 101.08], ["M7", 26.46, 141.08], ["M7", 26.46, 181.08], ["M7", 37.26, 21.08], ["M7", 37.26, 61.08], ["M7", 37.26, 101.08],
  ["M7", 37.26, 141.08], ["M7", 37.26, 181.08], ["M7", 48.06, 21.08], ["M7", 48.06, 61.08], ["M7", 48.06, 101.08], ["M7", 48.06, 141.08],
  ["M7", 48.06, 181.08], ["M7", 58.86, 21.08], ["M7", 58.86, 61.08], ["M7", 58.86, 101.08], ["M7", 58.86, 141.08], ["M7", 58.86, 181.08],
  ["M7", 69.66, 21.08], ["M7", 69.66, 61.08], ["M7", 69.66, 101.08], ["M7", 69.66, 141.08], ["M7", 69.66, 181.08], ["M7", 80.46, 21.08],
  ["M7", 80.46, 61.08], ["M7", 80.46, 101.08], ["M7", 80.46, 141.08], ["M7", 80.46, 181.08], ["M7", 91.26, 21.08], ["M7", 91.26, 61.08],
  ["M7", 91.26, 101.08], ["M7", 91.26, 141.08], ["M7", 91.26, 181.08], ["M7", 102.06, 21.08], ["M7", 102.06, 61.08], ["M7", 102.06, 101.08],
  ["M7", 102.06, 141.08], ["M7", 102.06, 181.08], ["M7", 112.86, 21.08], ["M7", 112.86, 61.08], ["M7", 112.86, 101.08], ["M7", 112.86, 141.08],
  ["M7", 112.86, 181.08], ["M7", 123.66, 21.08], ["M7", 123.66, 61.08], ["M7", 123.66, 101.08], ["M7", 123.66, 141.08], ["M7", 123.66, 181.08],
  ["M7", 134.46, 21.08], ["M7", 134.46, 61.08], ["M7", 134.46, 101.08], ["M7", 134.46, 141.08], ["M7", 134.46, 181.08], ["M7", 145.26, 21.08],
  ["M7", 145.26, 61.08], ["M7", 145.26, 101.08], ["M7", 145.26, 141.08], ["M7", 145.26, 181.08], ["M7", 156.06, 21.08], ["M7", 156.06, 61.08],
  ["M7", 156.06, 101.08], ["M7", 156.06, 141.08], ["M7", 156.06, 181.08], ["M7", 166.86, 21.08], ["M7", 166.86, 61.08], ["M7", 166.86, 101.08],
  ["M7", 166.86, 141.08], ["M7", 166.86, 181.08], ["M7", 177.66, 21.08], ["M7", 177.66, 61.08], ["M7", 177.66, 101.08], ["M7", 177.66, 141.08],
  ["M7", 177.66, 181.08], ["M7", 188.46, 21.08], ["M7", 188.46, 61.08], ["M7", 188.46, 101.08], ["M7", 188.46, 141.08], ["M7", 188.46, 181.08],
  ["M7", 199.26, 21.08], ["M7", 199.26, 61.08], ["M7", 199.26, 101.08], ["M7", 199.26, 141.08], ["M7", 199.26, 181.08], ["M7", 210.06, 21.08],
  ["M7", 210.06, 61.08], ["M7", 210.06, 101.08], ["M7", 210.06, 141.08], ["M7", 210.06, 181.08], ["M7", 220.86, 21.08], ["M7", 220.86, 61.08],
  ["M7", 220.86, 101.08], ["M7", 220.86, 141.08], ["M7", 220.86, 181.08], ["M7", 231.66, 21.08], ["M7", 231.66, 61.08], ["M7", 231.66, 101.08],
  ["M7", 231.66, 141.08], ["M7", 231.66, 181.08], ["M7", 242.46, 21.08], ["M7", 242.46, 61.08], ["M7", 242.46, 101.08], ["M7", 242.46, 141.08],
  ["M7", 242.46, 181.08], ["M7", 253.26, 21.08], ["M7", 253.26, 61.08], ["M7", 253.26, 101.08], ["M7", 253.26, 141.08], ["M7", 253.26, 181.08],
  ["M7", 264.06, 21.08], ["M7", 264.06, 61.08], ["M7", 264.06, 101.08], ["M7", 264.06, 141.08], ["M7", 264.06, 181.08], ["M7", 274.86, 21.08],
  ["M7", 274.86, 61.08], ["M7", 274.86, 101.08], ["M7", 274.86, 141.08], ["M7", 274.86, 181.08], ["M7", 285.66, 21.08], ["M7", 285.66, 61.08],
  ["M7", 285.66, 101.08], ["M7", 285.66, 141.08], ["M7", 285.66, 181.08], ["M7", 296.46, 21.08], ["M7", 296.46, 61.08], ["M7", 296.46, 101.08],
  ["M7", 296.46, 141.08], ["M7", 296.46, 181.08], ["M7", 307.26, 21.08], ["M7", 307.26, 61.08], ["M7", 307.26, 101.08], ["M7", 307.26, 141.08],
  ["M7", 307.26, 181.08], ["M7", 318.06, 21.08], ["M7", 318.06, 61.08], ["M7", 318.06, 101.08], ["M7", 318.06, 141.08], ["M7", 318.06, 181.08],
  ["M7", 328.86, 21.08], ["M7", 328.86, 61.08], ["M7", 328.86, 101.08], ["M7", 328.86, 141.08], ["M7", 328.86, 181.08], ["M7", 339.66, 21.08],
  ["M7", 339.66, 61.08], ["M7", 339.66, 101.08], ["M7", 339.66, 141.08], ["M7", 339.66, 181.08], ["M7", 350.46, 21.08], ["M7", 350.46, 61.08],
  ["M7", 350.46, 101.08], ["M7", 350.46, 141.08], ["M7", 350.46, 181.08], ["M7", 361.26, 21.08], ["M7", 361.26, 61.08], ["M7", 361.26, 101.08],
  ["M7", 361.26, 141.08], ["M7", 361.26, 181.08], ["M7", 372.06, 21.08], ["M7", 372.06, 61.08], ["M7", 372.06, 101.08], ["M7", 372.06, 141.08],
  ["M7", 372.06, 181.08], ["M7", 382.86, 21.08], ["M7", 382.86, 61.08], ["M7", 382.86, 101.08], ["M7", 382.86, 141.08], ["M7", 382.86, 181.08],
]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
