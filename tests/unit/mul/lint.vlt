`verilator_config
// the last element's carry out is read only by the checks in spdm_top
lint_off -rule UNUSEDSIGNAL -file "*/rtl/spdm_mont_mul.sv" -match "*'element_carry'*"
