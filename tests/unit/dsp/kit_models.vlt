`verilator_config
lint_off -file "*/libs.ref/*"
lint_off -rule SPECIFYIGN
// The port-plan checks are disabled by the reset, which the linter counts as a synchronous use
lint_off -rule SYNCASYNCNET -file "*/rtl/core_sequencer.sv" -match "*rst_n*"
lint_off -rule SYNCASYNCNET -file "*/rtl/dct4_core.sv" -match "*rst_n*"
lint_off -rule SYNCASYNCNET -file "*/rtl/beam_port.sv" -match "*local_rst_n*"
