[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 3
cover: mode cover
cover: depth 12

[engines]
smtbmc yices

[script]
read_slang --top hqm_port_free_cell --blackboxed-module hqm_deq --blackboxed-module hqm_qtable --blackboxed-module hqm_port_out --blackboxed-module hqm_port_regs --blackboxed-module hqm_hdr_bank --blackboxed-module hqm_sram_desc --blackboxed-module hqm_clock_gate hqm_pkg.sv hqm_port.sv hqm_port_in.sv hqm_admit.sv hqm_freelist.sv hqm_first_free.sv hqm_bank_ctrl.sv hqm_deq.sv hqm_qtable.sv hqm_port_out.sv hqm_port_regs.sv hqm_hdr_bank.sv hqm_sram_desc.sv hqm_clock_gate.sv hqm_sram_hdr.sv fakeram7_256x32.v fakeram_256x128.v ICGx1_ASAP7_75t_R.v b0_free_cell.sv
hierarchy -check -top hqm_port_free_cell
cutpoint -blackbox
cutpoint w:u_port.u_port_in.g_entry*_q
prep -top hqm_port_free_cell

[files]
hqm_pkg.sv
hqm_port.sv
hqm_port_in.sv
hqm_admit.sv
hqm_freelist.sv
hqm_first_free.sv
hqm_bank_ctrl.sv
hqm_deq.sv
hqm_qtable.sv
hqm_port_out.sv
hqm_port_regs.sv
hqm_hdr_bank.sv
hqm_sram_desc.sv
hqm_clock_gate.sv
hqm_sram_hdr.sv
fakeram7_256x32.v
fakeram_256x128.v
ICGx1_ASAP7_75t_R.v
b0_free_cell.sv
