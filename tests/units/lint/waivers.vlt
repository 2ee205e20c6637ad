`verilator_config

lint_off -rule UNUSEDSIGNAL -file "*sync_2ff.v" -match "*'rst_n'*"

// the store serves requests the same way with or without a training
lint_off -rule UNUSEDSIGNAL -file "*coefficient_store.v" -match "*'training_active'*"

// the widest register takes data[15:0]
lint_off -rule UNUSEDSIGNAL -file "*register_file.v" -match "*'data'[31:16]*"
