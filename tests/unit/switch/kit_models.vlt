`verilator_config
lint_off -file "*/libs.ref/*"
lint_off -rule SPECIFYIGN
// The bus checks look back on the spine's reset with $past, which the linter counts as a synchronous use
lint_off -rule SYNCASYNCNET -file "*/rtl/channelizer.sv" -match "*spine_reset_n*"
// The partition's stream checks disable on its local reset, which the linter also counts as a synchronous use
lint_off -rule SYNCASYNCNET -file "*/rtl/beam_port.sv" -match "*local_rst_n*"
