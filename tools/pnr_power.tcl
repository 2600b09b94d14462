# IDLE POWER PRICING
# The steps that follow in this session price the power of the idle test,
# played from the ports of its RTL run. write_db does not keep the setting.
set_power_test -input_vcd $::env(POWER_TEST) -scope power_harness/bench/dut
