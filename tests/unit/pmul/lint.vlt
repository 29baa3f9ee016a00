`verilator_config
// read only by the checks in spdm_top
lint_off -rule UNUSEDSIGNAL -file "*/rtl/spdm_pmul.sv" -match "*'mul_busy'*"
