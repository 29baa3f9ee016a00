{
  "top": "spdm_top",
  "files": [
    "rtl/spdm_pkg.sv",
    "rtl/spdm_clock_gate.sv",
    "rtl/spdm_sync.sv",
    "rtl/spdm_reset_sync.sv",
    "rtl/spdm_ram_1r1w_128x64.sv",
    "rtl/spdm_ram_1r1w_64x64.sv",
    "rtl/spdm_ram_sp_256x64.sv",
    "rtl/spdm_asm_decode.sv",
    "rtl/spdm_asm_pack.sv",
    "rtl/spdm_cert_store.sv",
    "rtl/spdm_ctrl.sv",
    "rtl/spdm_ctrl_keyin.sv",
    "rtl/spdm_ctrl_range.sv",
    "rtl/spdm_doe_mbox.sv",
    "rtl/spdm_ladder_seq.sv",
    "rtl/spdm_mbox_rx.sv",
    "rtl/spdm_mbox_tx.sv",
    "rtl/spdm_mod_addsub.sv",
    "rtl/spdm_mont_mul.sv",
    "rtl/spdm_mul_pe.sv",
    "rtl/spdm_pmul.sv",
    "rtl/spdm_pmul_const.sv",
    "rtl/spdm_ring_agent.sv",
    "rtl/spdm_ring_link.sv",
    "rtl/spdm_ring_node.sv",
    "rtl/spdm_rsp_asm.sv",
    "rtl/spdm_skid.sv",
    "rtl/spdm_transcript.sv",
    "rtl/spdm_transcript_digest.sv",
    "rtl/spdm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spdm_tb",
    "files": [
      "tb/spdm_tb_pkg.sv",
      "tb/spdm_tb_beat_source.sv",
      "tb/spdm_tb_sha_engine.sv",
      "tb/spdm_tb_doe_host.sv",
      "tb/spdm_tb_ring_master.sv",
      "tb/spdm_tb_port_checks.sv",
      "tb/spdm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.832",
      "+test=ladder +period_ns=0.832",
      "+test=modmul +period_ns=0.832",
      "+test=doe +period_ns=0.832",
      "+test=resets +part=1 +period_ns=0.832",
      "+test=resets +part=2 +period_ns=0.832",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7 +period_ns=0.832",
      "+test=links +period_ns=0.832",
      "+test=transcript +period_ns=0.832",
      "+test=debug +period_ns=0.832",
      "+test=points +period_ns=0.832",
      "+test=scalars +period_ns=0.832"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spdm.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/spdm_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_key_exchange_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Simpler Sieving Device: Combining ECM and TWIRL, appendix A"
    ]
  }
}
