[tasks]
loop
phase
step

[options]
mode prove
loop: multiclock on
loop: depth 3
phase: depth 8
step: depth 1

[engines]
loop: smtbmc z3
phase: smtbmc z3
step: smtbmc z3

[script]
loop: read_slang cdr_pkg.sv cdr_loop.sv mutant0_loop.sv --top mutant0_loop
loop: prep -top mutant0_loop
phase: read_slang cdr_pkg.sv cdr_phase.sv mutant0_phase.sv --top mutant0_phase
phase: prep -top mutant0_phase
step: read_slang cdr_pkg.sv cdr_phase.sv cdr_interp.sv cdr_interp_m0.sv cdr_divider.sv cdr_slicer.sv cdr_classify.sv cdr_phase_detect.sv cdr_loop.sv cdr_adapt.sv cdr_core.sv cdr_core_m0.sv cdr_bin.sv mutant0_core.sv --top mutant0_core
step: prep -top mutant0_core

[files]
cdr_pkg.sv
cdr_loop.sv
cdr_phase.sv
mutant0_loop.sv
mutant0_phase.sv
cdr_interp.sv
cdr_interp_m0.sv
cdr_divider.sv
cdr_slicer.sv
cdr_classify.sv
cdr_phase_detect.sv
cdr_adapt.sv
cdr_core.sv
cdr_core_m0.sv
cdr_bin.sv
mutant0_core.sv
mutant0_core_regs.svh
