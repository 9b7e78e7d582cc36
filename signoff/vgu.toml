include = ["signoff/vgu.limits.toml", "signoff/vgu_bumps.toml"]
design = "design.json"

[vars]
power_window = "nofill"
# The database that the layout checks read: -D layout=3_place takes the placed one
layout = "6_final"

[files]
synth = "build/flow/results/asap7/vgu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/vgu/base/${layout}.odb"
gds = "build/flow/results/asap7/vgu/base/6_final.gds"

# Macro view: the kit ships an empty stub, so the simulation model is the project's
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vgu_func.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/vgu_func_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vgu_shift.sdc"]

# Scan ports stand in the RTL with their outputs tied low; chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL and the synthesised netlist leave the scan ports unconnected"

# Ports that the design does not use
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst", "hprot", "hmastlock", "hwdata[1]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every register is a word at a word address and holds its writable bits at bit 0; NONSEQ and SEQ transfers are served alike, and bursts, protection and locking change nothing in this slave"

[[allow]]
what = "unread_input"
names = ["req_elem[12]", "req_elem[13]", "req_elem[28]", "req_elem[29]", "req_elem[44]", "req_elem[45]", "req_elem[60]", "req_elem[61]", "req_elem[76]", "req_elem[77]", "req_elem[92]", "req_elem[93]", "req_elem[108]", "req_elem[109]", "req_elem[124]", "req_elem[125]", "req_elem[140]", "req_elem[141]", "req_elem[156]", "req_elem[157]", "req_elem[172]", "req_elem[173]", "req_elem[188]", "req_elem[189]", "req_elem[204]", "req_elem[205]", "req_elem[220]", "req_elem[221]", "req_elem[236]", "req_elem[237]", "req_elem[252]", "req_elem[253]"]
reason = "bits 13:12 of each element descriptor are reserved"

[[allow]]
what = "constant_output"
names = ["hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[24]", "hrdata[27]", "hrdata[29]", "hrdata[31]", "hresp"]
reason = "these read-data bits are reserved in every register and read as zero, and the slave never gives an error response"

# Crossings: the resets, the power request and the quasi-static and handshake bits between fclk and clk
[[crossing]]
scheme = "reset"
from = ["rst_n", "frst_n"]
reason = "each reset is asserted asynchronously and released through a reset synchroniser in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_down_req"]
reason = "the regulator's power request is asynchronous to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.gather_en"]
reason = "gather enable is a configuration bit written on fclk and held while gathers run"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_clear_handshake.request", "u_ahb_regs.u_clear_handshake.acknowledge", "u_ahb_regs.u_snapshot_handshake.request", "u_ahb_regs.u_snapshot_handshake.acknowledge", "u_ahb_regs.u_start_handshake.request", "u_ahb_regs.u_start_handshake.acknowledge"]
reason = "toggle handshakes for fault clear, status snapshot and BIST start, each toggle held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.snap_*"]
to = ["u_ahb_regs.view_*"]
reason = "status held on clk while the snapshot handshake runs, and taken on fclk when the synchronised acknowledge toggles"

# Power window: the sustained run's fill-free four-bank phase, which reads every bank every cycle.
# -D power_window=fill takes its phase with fills instead.
[power]
workload = "test=workload"
from_ns = "peak_${power_window}_start_ns"
to_ns = "peak_${power_window}_end_ns"

# BIST with a failing macro: a second bench with its own faulty macro model
[[extra_bench]]
top = "vgu_bist_fault_tb"
timescale = "1ns/1ps"
files = ["model/vgu_model.sv", "tb/vgu_bist_fault_pkg.sv", "tb/fakeram7_64x256_faulty.sv", "tb/vgu_bist_fault_tb.sv"]
plusargs = [
  "+fault_macro=0 +fault_bit=0 +fault_value=0",
  "+fault_macro=1 +fault_bit=255 +fault_value=1",
  "+fault_macro=2 +fault_bit=77 +fault_value=1",
  "+fault_macro=3 +fault_bit=128 +fault_value=0",
  "+fault_macro=4 +fault_bit=31 +fault_value=0",
  "+fault_macro=5 +fault_bit=200 +fault_value=1",
  "+fault_macro=6 +fault_bit=1 +fault_value=1",
  "+fault_macro=7 +fault_bit=254 +fault_value=0",
  "+fault_macro=4 +fault_bit=9 +fault_value=1 +fault_row=63 +fault_final",
  "+fault_macro=-1",
]
