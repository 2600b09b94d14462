`verilator_config
// Assertions are disabled by the asynchronous reset, which the linter counts as a synchronous use
lint_off -rule SYNCASYNCNET
