`verilator_config

// Kit models are read as they ship and are not ours to lint.
lint_off -file "*/libs.ref/*"
lint_off -rule SPECIFYIGN -file "*/libs.ref/*"
lint_off -rule MODDUP -file "*/libs.ref/*"
lint_off -rule TIMESCALEMOD -file "*/libs.ref/*"
