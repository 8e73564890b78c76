[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 8
cover: mode cover
cover: depth 8
timeout 600

[engines]
smtbmc yices

[script]
read_slang rlb_pkg.sv event_counters.sv event_counters_props.sv --top event_counters_props
prep -top event_counters_props

[files]
rlb_pkg.sv
event_counters.sv
event_counters_props.sv
