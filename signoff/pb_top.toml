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
