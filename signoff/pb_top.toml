# Top level pb_top, as built by the flow
include = ["signoff/pb_top.limits.toml", "flow/pb_top/bump_sources.toml"]
design = "designs/pb_top.json"
patience = 4

[files]
synth = "build/pb_top/results/1_2_yosys.v"
def = "build/pb_top/results/6_final.def"
gds = "build/pb_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/pb_top/pb_top_func.sdc"]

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
report = "build/signoff/pb_bank/report.json"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
