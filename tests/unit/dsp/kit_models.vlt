`verilator_config
lint_off -file "*/libs.ref/*"
lint_off -rule SPECIFYIGN
