# Out-of-context synthesis of solver_partition
read_slang --best-effort-hierarchy -f rtl/solver/files.f --top solver_partition
hierarchy -top solver_partition
proc
tee -q -o build/solver/ooc/rtl_stat.txt stat
synth_ecp5 -top solver_partition
tee -q -o build/solver/ooc/synth_stat.txt stat
write_json build/solver/ooc/solver_partition.json
