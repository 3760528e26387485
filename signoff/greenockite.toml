include = "signoff/greenockite.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/greenockite/synth.v"
def = "build/greenockite/final.def"
gds = "build/greenockite/final.gds"

[power]
# bumps of each rail 50 um apart on the M9 straps, as the specification plans, VDD and VSS in alternate
# columns; each 16 um pad feeds its own rail's strap along its length, given here as five points
sources.VDD = [
  ["M9", 10.76, 10.0], ["M9", 10.76, 14.0], ["M9", 10.76, 18.0], ["M9", 10.76, 22.0], ["M9", 10.76, 26.0],
  ["M9", 10.76, 60.0], ["M9", 10.76, 64.0], ["M9", 10.76, 68.0], ["M9", 10.76, 72.0], ["M9", 10.76, 76.0],
  ["M9", 10.76, 110.0], ["M9", 10.76, 114.0], ["M9", 10.76, 118.0], ["M9", 10.76, 122.0], ["M9", 10.76, 126.0],
  ["M9", 10.76, 160.0], ["M9", 10.76, 164.0], ["M9", 10.76, 168.0], ["M9", 10.76, 172.0], ["M9", 10.76, 176.0],
  ["M9", 10.76, 210.0], ["M9", 10.76, 214.0], ["M9", 10.76, 218.0], ["M9", 10.76, 222.0], ["M9", 10.76, 226.0],
  ["M9", 62.60, 10.0], ["M9", 62.60, 14.0], ["M9", 62.60, 18.0], ["M9", 62.60, 22.0], ["M9", 62.60, 26.0],
  ["M9", 62.60, 60.0], ["M9", 62.60, 64.0], ["M9", 62.60, 68.0], ["M9", 62.60, 72.0], ["M9", 62.60, 76.0],
  ["M9", 62.60, 110.0], ["M9", 62.60, 114.0], ["M9", 62.60, 118.0], ["M9", 62.60, 122.0], ["M9", 62.60, 126.0],
  ["M9", 62.60, 160.0], ["M9", 62.60, 164.0], ["M9", 62.60, 168.0], ["M9", 62.60, 172.0], ["M9", 62.60, 176.0],
  ["M9", 62.60, 210.0], ["M9", 62.60, 214.0], ["M9", 62.60, 218.0], ["M9", 62.60, 222.0], ["M9", 62.60, 226.0],
  ["M9", 114.44, 10.0], ["M9", 114.44, 14.0], ["M9", 114.44, 18.0], ["M9", 114.44, 22.0], ["M9", 114.44, 26.0],
  ["M9", 114.44, 60.0], ["M9", 114.44, 64.0], ["M9", 114.44, 68.0], ["M9", 114.44, 72.0], ["M9", 114.44, 76.0],
  ["M9", 114.44, 110.0], ["M9", 114.44, 114.0], ["M9", 114.44, 118.0], ["M9", 114.44, 122.0], ["M9", 114.44, 126.0],
  ["M9", 114.44, 160.0], ["M9", 114.44, 164.0], ["M9", 114.44, 168.0], ["M9", 114.44, 172.0], ["M9", 114.44, 176.0],
  ["M9", 114.44, 210.0], ["M9", 114.44, 214.0], ["M9", 114.44, 218.0], ["M9", 114.44, 222.0], ["M9", 114.44, 226.0],
  ["M9", 166.28, 10.0], ["M9", 166.28, 14.0], ["M9", 166.28, 18.0], ["M9", 166.28, 22.0], ["M9", 166.28, 26.0],
  ["M9", 166.28, 60.0], ["M9", 166.28, 64.0], ["M9", 166.28, 68.0], ["M9", 166.28, 72.0], ["M9", 166.28, 76.0],
  ["M9", 166.28, 110.0], ["M9", 166.28, 114.0], ["M9", 166.28, 118.0], ["M9", 166.28, 122.0], ["M9", 166.28, 126.0],
  ["M9", 166.28, 160.0], ["M9", 166.28, 164.0], ["M9", 166.28, 168.0], ["M9", 166.28, 172.0], ["M9", 166.28, 176.0],
  ["M9", 166.28, 210.0], ["M9", 166.28, 214.0], ["M9", 166.28, 218.0], ["M9", 166.28, 222.0], ["M9", 166.28, 226.0],
  ["M9", 218.12, 10.0], ["M9", 218.12, 14.0], ["M9", 218.12, 18.0], ["M9", 218.12, 22.0], ["M9", 218.12, 26.0],
  ["M9", 218.12, 60.0], ["M9", 218.12, 64.0], ["M9", 218.12, 68.0], ["M9", 218.12, 72.0], ["M9", 218.12, 76.0],
  ["M9", 218.12, 110.0], ["M9", 218.12, 114.0], ["M9", 218.12, 118.0], ["M9", 218.12, 122.0], ["M9", 218.12, 126.0],
  ["M9", 218.12, 160.0], ["M9", 218.12, 164.0], ["M9", 218.12, 168.0], ["M9", 218.12, 172.0], ["M9", 218.12, 176.0],
  ["M9", 218.12, 210.0], ["M9", 218.12, 214.0], ["M9", 218.12, 218.0], ["M9", 218.12, 222.0], ["M9", 218.12, 226.0],
  ["M9", 269.96, 10.0], ["M9", 269.96, 14.0], ["M9", 269.96, 18.0], ["M9", 269.96, 22.0], ["M9", 269.96, 26.0],
  ["M9", 269.96, 60.0], ["M9", 269.96, 64.0], ["M9", 269.96, 68.0], ["M9", 269.96, 72.0], ["M9", 269.96, 76.0],
  ["M9", 269.96, 110.0], ["M9", 269.96, 114.0], ["M9", 269.96, 118.0], ["M9", 269.96, 122.0], ["M9", 269.96, 126.0],
  ["M9", 269.96, 160.0], ["M9", 269.96, 164.0], ["M9", 269.96, 168.0], ["M9", 269.96, 172.0], ["M9", 269.96, 176.0],
  ["M9", 269.96, 210.0], ["M9", 269.96, 214.0], ["M9", 269.96, 218.0], ["M9", 269.96, 222.0], ["M9", 269.96, 226.0],
  ["M9", 321.80, 10.0], ["M9", 321.80, 14.0], ["M9", 321.80, 18.0], ["M9", 321.80, 22.0], ["M9", 321.80, 26.0],
  ["M9", 321.80, 60.0], ["M9", 321.80, 64.0], ["M9", 321.80, 68.0], ["M9", 321.80, 72.0], ["M9", 321.80, 76.0],
  ["M9", 321.80, 110.0], ["M9", 321.80, 114.0], ["M9", 321.80, 118.0], ["M9", 321.80, 122.0], ["M9", 321.80, 126.0],
  ["M9", 321.80, 160.0], ["M9", 321.80, 164.0], ["M9", 321.80, 168.0], ["M9", 321.80, 172.0], ["M9", 321.80, 176.0],
  ["M9", 321.80, 210.0], ["M9", 321.80, 214.0], ["M9", 321.80, 218.0], ["M9", 321.80, 222.0], ["M9", 321.80, 226.0],
]
sources.VSS = [
  ["M9", 33.48, 10.0], ["M9", 33.48, 14.0], ["M9", 33.48, 18.0], ["M9", 33.48, 22.0], ["M9", 33.48, 26.0],
  ["M9", 33.48, 60.0], ["M9", 33.48, 64.0], ["M9", 33.48, 68.0], ["M9", 33.48, 72.0], ["M9", 33.48, 76.0],
  ["M9", 33.48, 110.0], ["M9", 33.48, 114.0], ["M9", 33.48, 118.0], ["M9", 33.48, 122.0], ["M9", 33.48, 126.0],
  ["M9", 33.48, 160.0], ["M9", 33.48, 164.0], ["M9", 33.48, 168.0], ["M9", 33.48, 172.0], ["M9", 33.48, 176.0],
  ["M9", 33.48, 210.0], ["M9", 33.48, 214.0], ["M9", 33.48, 218.0], ["M9", 33.48, 222.0], ["M9", 33.48, 226.0],
  ["M9", 85.32, 10.0], ["M9", 85.32, 14.0], ["M9", 85.32, 18.0], ["M9", 85.32, 22.0], ["M9", 85.32, 26.0],
  ["M9", 85.32, 60.0], ["M9", 85.32, 64.0], ["M9", 85.32, 68.0], ["M9", 85.32, 72.0], ["M9", 85.32, 76.0],
  ["M9", 85.32, 110.0], ["M9", 85.32, 114.0], ["M9", 85.32, 118.0], ["M9", 85.32, 122.0], ["M9", 85.32, 126.0],
  ["M9", 85.32, 160.0], ["M9", 85.32, 164.0], ["M9", 85.32, 168.0], ["M9", 85.32, 172.0], ["M9", 85.32, 176.0],
  ["M9", 85.32, 210.0], ["M9", 85.32, 214.0], ["M9", 85.32, 218.0], ["M9", 85.32, 222.0], ["M9", 85.32, 226.0],
  ["M9", 137.16, 10.0], ["M9", 137.16, 14.0], ["M9", 137.16, 18.0], ["M9", 137.16, 22.0], ["M9", 137.16, 26.0],
  ["M9", 137.16, 60.0], ["M9", 137.16, 64.0], ["M9", 137.16, 68.0], ["M9", 137.16, 72.0], ["M9", 137.16, 76.0],
  ["M9", 137.16, 110.0], ["M9", 137.16, 114.0], ["M9", 137.16, 118.0], ["M9", 137.16, 122.0], ["M9", 137.16, 126.0],
  ["M9", 137.16, 160.0], ["M9", 137.16, 164.0], ["M9", 137.16, 168.0], ["M9", 137.16, 172.0], ["M9", 137.16, 176.0],
  ["M9", 137.16, 210.0], ["M9", 137.16, 214.0], ["M9", 137.16, 218.0], ["M9", 137.16, 222.0], ["M9", 137.16, 226.0],
  ["M9", 189.00, 10.0], ["M9", 189.00, 14.0], ["M9", 189.00, 18.0], ["M9", 189.00, 22.0], ["M9", 189.00, 26.0],
  ["M9", 189.00, 60.0], ["M9", 189.00, 64.0], ["M9", 189.00, 68.0], ["M9", 189.00, 72.0], ["M9", 189.00, 76.0],
  ["M9", 189.00, 110.0], ["M9", 189.00, 114.0], ["M9", 189.00, 118.0], ["M9", 189.00, 122.0], ["M9", 189.00, 126.0],
  ["M9", 189.00, 160.0], ["M9", 189.00, 164.0], ["M9", 189.00, 168.0], ["M9", 189.00, 172.0], ["M9", 189.00, 176.0],
  ["M9", 189.00, 210.0], ["M9", 189.00, 214.0], ["M9", 189.00, 218.0], ["M9", 189.00, 222.0], ["M9", 189.00, 226.0],
  ["M9", 240.84, 10.0], ["M9", 240.84, 14.0], ["M9", 240.84, 18.0], ["M9", 240.84, 22.0], ["M9", 240.84, 26.0],
  ["M9", 240.84, 60.0], ["M9", 240.84, 64.0], ["M9", 240.84, 68.0], ["M9", 240.84, 72.0], ["M9", 240.84, 76.0],
  ["M9", 240.84, 110.0], ["M9", 240.84, 114.0], ["M9", 240.84, 118.0], ["M9", 240.84, 122.0], ["M9", 240.84, 126.0],
  ["M9", 240.84, 160.0], ["M9", 240.84, 164.0], ["M9", 240.84, 168.0], ["M9", 240.84, 172.0], ["M9", 240.84, 176.0],
  ["M9", 240.84, 210.0], ["M9", 240.84, 214.0], ["M9", 240.84, 218.0], ["M9", 240.84, 222.0], ["M9", 240.84, 226.0],
  ["M9", 292.68, 10.0], ["M9", 292.68, 14.0], ["M9", 292.68, 18.0], ["M9", 292.68, 22.0], ["M9", 292.68, 26.0],
  ["M9", 292.68, 60.0], ["M9", 292.68, 64.0], ["M9", 292.68, 68.0], ["M9", 292.68, 72.0], ["M9", 292.68, 76.0],
  ["M9", 292.68, 110.0], ["M9", 292.68, 114.0], ["M9", 292.68, 118.0], ["M9", 292.68, 122.0], ["M9", 292.68, 126.0],
  ["M9", 292.68, 160.0], ["M9", 292.68, 164.0], ["M9", 292.68, 168.0], ["M9", 292.68, 172.0], ["M9", 292.68, 176.0],
  ["M9", 292.68, 210.0], ["M9", 292.68, 214.0], ["M9", 292.68, 218.0], ["M9", 292.68, 222.0], ["M9", 292.68, 226.0],
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "a single-transfer AHB-Lite slave needs neither the burst type nor the protection bits, and NONSEQ and SEQ are served alike, so only HTRANS[1] tells an active transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ctrl_enable", "u_cdc.request", "u_cdc.acknowledge", "u_cdc.busy", "report_toggle", "unsupported_toggle", "overflow_toggle"]
reason = "the engine enable, the handshake's request, acknowledge and busy levels and the three interrupt event toggles each pass a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_clk.meta", "u_reset_clk.synced", "u_reset_view.meta", "u_reset_view.synced"]
modes = ["func"]
reason = "rst_n clears its synchronizers in clk and, for the register file's view, in hclk"

[[crossing]]
scheme = "reset"
from = ["hrst_n"]
to = ["u_reset_hclk.meta", "u_reset_hclk.synced"]
modes = ["func"]
reason = "hrst_n clears its synchronizer in hclk"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_write", "u_cdc.held_target", "u_cdc.held_addr", "u_cdc.held_part", "u_cdc.held_wdata"]
reason = "the access fields are held in hclk from before the request rises until the acknowledge returns, and the clk side takes them only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.return_data"]
reason = "read data is held in clk before the acknowledge rises, and hclk takes it only after its acknowledge synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.ctrl_last_tone", "u_ahb.ctrl_branches", "u_ahb.ctrl_avg_shift"]
reason = "the configuration fields change only while the engine is disabled, and clk captures them on the rise of the synchronized enable"


# the workload's own power, without the drop basis that the sign-off adds to each macro (21 x 2.78 mW +
# 3 x 1.11 mW = 61.71 mW, the specification's basis scaled with the clock); bounded at 50 mW with the
# macro clocks gated
[[goal]]
figure = "workload_power_mw"
value = "power_mw - 61.71"
max = 50

# faults planted in the IRQ_SET and TONE_WAIT logic, each of which the bench must catch: the two
# registers' set, clear, hold and decode rules

[[fault]]
patch = "tests/faults_2_1/irq_set_bit2_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_2_1/irq_set_drops_event.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_2_1/irq_set_read_error.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_2_1/irq_1c_mapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_2_1/tone_wait_kept_at_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_2_1/tone_wait_engine_off.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_2_1/tone_wait_cleared_at_fall.patch"
fails = "bench"

[[fault]]
patch = "tests/faults_2_1/tone_wait_on_any_tone.patch"
fails = "bench"
