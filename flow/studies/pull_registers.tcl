# Study pull_registers: the tap memories' read-address and read-enable registers at the flops that feed them
set pull_registers {u_tap_bank.*.u_memory.read_address_pin* u_tap_bank.*.u_memory.read_enable_pin*}
