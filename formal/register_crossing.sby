[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top register_port --top register_file --top reset_sync pinite_teq_pkg.sv sync_2ff.sv reset_sync.sv register_port.sv register_file.sv
read -formal register_crossing.sv
hierarchy -top register_crossing
proc
flatten
connect -set request_sync u_register_file.request_sync
connect -set acknowledge_sync u_register_port.acknowledge_sync
prep -top register_crossing

[files]
../rtl/pinite_teq_pkg.sv
../rtl/sync_2ff.sv
../rtl/reset_sync.sv
../rtl/register_port.sv
../rtl/register_file.sv
register_crossing.sv
