`verilator_config

lint_off -rule UNUSEDSIGNAL -file "*sync_2ff.v" -match "*'rst_n'*"

// the store serves requests the same way with or without a training
lint_off -rule UNUSEDSIGNAL -file "*coefficient_store.v" -match "*'training_active'*"
