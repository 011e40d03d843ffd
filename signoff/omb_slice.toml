include = "signoff/omb_slice.limits.toml"
design = "designs/omb_slice.json"
patience = 3

# The hand-off database is the hold trim's (stage = trim) on the ECO stage's database. The routed
# database and the ECO stage's are timed with -D stage=base and -D stage=eco, since those runs'
# extractions are the inputs of the ECO stage and of the trim (make slice-signoff-base,
# slice-signoff-eco).
[vars]
stage = "trim"
results = "build/flow/omb_slice/results/asap7/omb_slice"

[files]
synth = "$results/base/1_2_yosys.v"
odb = "$results/$stage/6_final.odb"
gds = "$results/$stage/6_final.gds"

# The top reads the slice's abstract, so ports, pin shapes and the outline stay through the ECO
# stage, and so does the clock tree, which the repair never edits. Placement is not kept: the
# repair adds and resizes cells, legalization moves only those, and fill is put back after routing.
# Signed with stage = base, the database is compared with itself.
[frozen]
start = "$results/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the routed slice takes buffers and sizes only, under an abstract that the top already reads"

[[mode]]
name = "func"
sdc = ["constraints/omb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/omb_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by place after global placement"

# The slice's budgets toward the spine: every port registered at both ends, 500 ps of the cycle outside.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# STRUCTURE
# Job fields that the slice keeps in fewer bits than the job format carries, or does not need.
[[allow]]
what = "unread_input"
names = ["job_data[18]", "job_data[19]", "job_data[20]", "job_data[21]", "job_data[22]"]
reason = "first index bits 4:0: a job always starts on a word of 32 or 64 microtriangles, so the slice keeps the word number (bits 11:5)"

[[allow]]
what = "unread_input"
names = ["job_data[30]", "job_data[31]", "job_data[32]", "job_data[33]", "job_data[34]", "job_data[35]", "job_data[36]"]
reason = "state count: the slice derives the word's count from level and format; the spine's reorder buffer keeps the job's count for the output word"

[[allow]]
what = "unread_input"
names = ["job_data[172]", "job_data[206]", "job_data[207]", "job_data[241]", "job_data[242]"]
reason = "top bits of |D| (bit 33) and of G1 and G2 at the tile origin (bits 34:33): with 16-bit coordinates |D| is below 2^33 and G1, G2 below 2^32 in magnitude, so the slice keeps each in 33 bits"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice takes its reset already synchronized from the spine, so it has no reset bypass for test_mode to select; the port keeps the slice's scan controls the same as the top's"

# Synthesis names the box stage's range flops of the second stream after a temporary of the next
# stage, and merges the last-position bits and a head bit with equal registers, so these have no
# partner by name in the netlist.
[[retimed]]
registers = ["u_step.g_stream[1].range_value[134]", "u_step.g_stream[1].range_value[135]", "u_step.g_stream[1].range_value[136]", "u_step.g_stream[1].range_value[137]", "u_step.g_stream[1].range_value[138]", "u_step.g_stream[1].range_value[139]", "u_step.g_stream[1].range_value[140]", "u_step.g_stream[1].range_value[141]", "u_step.g_stream[1].range_value[142]", "u_step.g_stream[1].range_value[143]", "u_step.g_stream[1].range_value[144]", "u_step.g_stream[1].range_value[145]", "u_step.g_stream[1].range_value[146]", "u_step.g_stream[1].range_value[147]", "u_step.g_stream[1].range_value[148]", "u_step.g_stream[1].range_value[149]", "u_step.g_stream[1].range_value[150]", "u_step.g_stream[1].range_value[151]", "u_step.g_stream[1].range_value[152]", "u_step.g_stream[1].range_value[153]", "u_step.g_stream[1].range_value[154]", "u_step.g_stream[1].range_value[155]", "u_step.g_stream[1].range_value[156]", "u_step.g_stream[1].range_value[157]", "u_step.g_stream[1].range_value[158]", "u_step.g_stream[1].range_value[159]", "u_step.g_stream[1].range_value[160]", "u_step.g_stream[1].range_value[161]", "u_step.g_stream[1].range_value[162]", "u_step.g_stream[1].range_value[163]", "u_step.g_stream[1].range_value[164]", "u_step.g_stream[1].range_value[165]", "u_step.g_stream[1].range_value[166]", "u_step.g_stream[1].range_value[167]", "u_step.g_stream[1].range_value[168]", "u_step.g_stream[1].range_value[169]", "u_step.g_stream[1].range_value[170]", "u_step.g_stream[1].range_value[171]", "u_step.g_stream[1].range_value[172]", "u_step.g_stream[1].range_value[173]", "u_step.g_stream[1].range_value[174]", "u_step.g_stream[1].range_value[175]", "u_step.last_position[0]", "u_step.next_to_last_position[1]", "u_step.next_to_last_position[2]", "u_if.head[15]"]
reason = "renamed or merged by synthesis (the flattened slice netlist keeps the logic, equiv proves it against the synthesized netlist)"
