# Bank partition pb_bank at the 1.2 GHz grade: the same layout as pb_bank,
# with clk at 833 ps in func
include = "signoff/pb_bank_1200.limits.toml"
design = "designs/pb_bank.json"

[files]
synth = "build/pb_bank/results/1_2_yosys.v"
def = "build/pb_bank/results/6_final.def"
gds = "build/pb_bank/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/pb_bank/pb_bank_func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["flow/pb_bank/pb_bank_shift.sdc"]

# Bank port budgets at 833 ps, derived in the specification (Bank port
# budgets). The inputs' 30 ps of hold stays in ps in both modes, since the
# top's wires give it whatever the clock.
[[timing.port]]
name = ["bw_valid"]
modes = ["func"]
input_ns = [0.030, 0.400]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.030, 0.650]
output_ns = [0.0, 0.583]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.030, 4.000]
output_ns = [0.0, 3.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The workload runs clk at the grade's period, so that power and the drop
# count the activity of 1.2 GHz.
[power]
workload = "test=workload +period_ns=0.833"
