# Top level pb_top at the 1.2 GHz grade: the same layout as pb_top, with
# clk at 833 ps in func and the banks' report from pb_bank_1200's run
include = ["signoff/pb_top_1200.limits.toml", "flow/pb_top/bump_sources.toml"]
design = "designs/pb_top.json"
patience = 4

[files]
synth = "build/pb_top/results/1_2_yosys.v"
def = "build/pb_top/results/6_final.def"
gds = "build/pb_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/pb_top/pb_top_func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["flow/pb_top/pb_top_shift.sdc"]

# Port budgets beyond the specification's functional ones. The shift mode
# keeps the functional budgets in ns, since the neighbours' timing does not
# scale with the scan clock. Scan ports take half the shift period, rst_n
# half the functional one, and the sensor-side ports half a sensor cycle.
[[timing.port]]
name = ["wr0_*", "wr1_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["rq0_*", "rq1_*"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["rd0_*", "rd1_*"]
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["hd0_*", "hd1_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["sens_rst_n", "scan_in[40]", "scan_out[40]"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]

[[macro]]
name = "pb_bank"
lef = "build/pb_bank/abstract/pb_bank.lef"
gds = "build/pb_bank/results/6_final.gds"
lib = { slow = "build/pb_bank/abstract/pb_bank_slow.lib", typical = "build/pb_bank/abstract/pb_bank_typ.lib", fast = "build/pb_bank/abstract/pb_bank_fast.lib" }
report = "build/signoff/pb_bank_1200/report.json"

[[macro]]
name = "pvt_sensor"
lef = "views/pvt_sensor/pvt_sensor.lef"
lib = { slow = "views/pvt_sensor/pvt_sensor_slow.lib", typical = "views/pvt_sensor/pvt_sensor_typ.lib", fast = "views/pvt_sensor/pvt_sensor_fast.lib" }
model = ["models/pvt_sensor.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# Sensor crossing into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_if.flag", "u_sensor_if.alive"]
reason = "the copy flag and the alive bit of the sensor side, each a single bit that changes at most once in sixteen sensor cycles"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_if.held_temp", "u_sensor_if.held_volt", "u_sensor_if.held_valid"]
reason = "the held codes change only on the sensor edge that toggles the flag, and the clk side loads them on the synchronized flag edge"

[routing]
top_supply_layer = "M9"

# Reserved and write-only bits
[[allow]]
what = "constant_output"
names = ["hd0_handle[16]", "hd0_handle[17]", "hd0_handle[18]", "hd0_handle[19]", "hd0_handle[20]", "hd0_handle[21]", "hd0_handle[22]", "hd0_handle[23]", "hd0_handle[24]", "hd0_handle[25]", "hd0_handle[26]", "hd0_handle[27]", "hd0_handle[28]", "hd0_handle[29]", "hd0_handle[30]", "hd0_handle[31]", "hd1_handle[16]", "hd1_handle[17]", "hd1_handle[18]", "hd1_handle[19]", "hd1_handle[20]", "hd1_handle[21]", "hd1_handle[22]", "hd1_handle[23]", "hd1_handle[24]", "hd1_handle[25]", "hd1_handle[26]", "hd1_handle[27]", "hd1_handle[28]", "hd1_handle[29]", "hd1_handle[30]", "hd1_handle[31]"]
reason = "handle bits 31:16 are reserved and returned as zero, as the interface's handle format states"

[[allow]]
what = "unread_input"
names = ["rq0_handle[16]", "rq0_handle[17]", "rq0_handle[18]", "rq0_handle[19]", "rq0_handle[20]", "rq0_handle[21]", "rq0_handle[22]", "rq0_handle[23]", "rq0_handle[24]", "rq0_handle[25]", "rq0_handle[26]", "rq0_handle[27]", "rq0_handle[28]", "rq0_handle[29]", "rq0_handle[30]", "rq0_handle[31]", "rq1_handle[16]", "rq1_handle[17]", "rq1_handle[18]", "rq1_handle[19]", "rq1_handle[20]", "rq1_handle[21]", "rq1_handle[22]", "rq1_handle[23]", "rq1_handle[24]", "rq1_handle[25]", "rq1_handle[26]", "rq1_handle[27]", "rq1_handle[28]", "rq1_handle[29]", "rq1_handle[30]", "rq1_handle[31]"]
reason = "request handle bits 31:16 are reserved and ignored, as the interface's handle format states"

[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "every writable register is a counter that a write clears whatever the data, so no register takes write data"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The workload runs clk at the grade's period, so that power and the drop
# count the activity of 1.2 GHz.
[power]
workload = "test=workload +period_ns=0.833"
