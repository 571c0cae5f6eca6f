[tasks]
free_cell
unconstrained

[options]
mode prove
free_cell: depth 4
unconstrained: depth 10

[engines]
smtbmc yices

[script]
free_cell: read_slang -D FREE_CELL --top hqm_bank_ctrl_miter hqm_pkg.sv hqm_bank_ctrl.sv mutant.sv b0_mutant_miter.sv
unconstrained: read_slang --top hqm_bank_ctrl_miter hqm_pkg.sv hqm_bank_ctrl.sv mutant.sv b0_mutant_miter.sv
prep -top hqm_bank_ctrl_miter

[files]
hqm_pkg.sv
hqm_bank_ctrl.sv
mutant.sv
b0_mutant_miter.sv
