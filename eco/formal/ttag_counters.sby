[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 3
cover: mode cover
cover: depth 4
timeout 100

[engines]
smtbmc z3

[script]
read_slang --threads 1 ttag_sync.sv ttag_counters.sv ttag_counters_properties.sv --top ttag_counters
prep -top ttag_counters

[files]
ttag_sync.sv
ttag_counters.sv
ttag_counters_properties.sv
