rtl/spdm_pkg.sv
rtl/spdm_clock_gate.sv
rtl/spdm_sync.sv
rtl/spdm_reset_sync.sv
rtl/spdm_ram_1r1w_128x64.sv
rtl/spdm_ram_1r1w_64x64.sv
rtl/spdm_ram_sp_256x64.sv
rtl/spdm_asm_decode.sv
rtl/spdm_asm_pack.sv
rtl/spdm_cert_store.sv
rtl/spdm_ctrl.sv
rtl/spdm_ctrl_keyin.sv
rtl/spdm_ctrl_range.sv
rtl/spdm_doe_mbox.sv
rtl/spdm_ladder_seq.sv
rtl/spdm_mbox_rx.sv
rtl/spdm_mbox_tx.sv
rtl/spdm_mod_addsub.sv
rtl/spdm_mont_mul.sv
rtl/spdm_mul_pe.sv
rtl/spdm_pmul.sv
rtl/spdm_pmul_const.sv
rtl/spdm_ring_agent.sv
rtl/spdm_ring_link.sv
rtl/spdm_ring_node.sv
rtl/spdm_rsp_asm.sv
rtl/spdm_skid.sv
rtl/spdm_transcript.sv
rtl/spdm_transcript_digest.sv
rtl/spdm_top.sv
