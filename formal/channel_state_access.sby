[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top channel_state_access pinite_teq_pkg.sv pass_engine.sv channel_state_access.sv
prep -top channel_state_access
async2sync

[files]
../rtl/pinite_teq_pkg.sv
../rtl/pass_engine.sv
channel_state_access.sv
