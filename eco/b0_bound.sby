[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 12
cover: mode cover
cover: depth 16

[engines]
smtbmc yices

[script]
read_slang --top hqm_bank_ctrl_bound hqm_pkg.sv hqm_bank_ctrl.sv b0_bound.sv
prep -top hqm_bank_ctrl_bound

[files]
hqm_pkg.sv
hqm_bank_ctrl.sv
b0_bound.sv
