{
  "top": "fbc_slice",
  "files": [
    "rtl/fbc_clock_gate.v",
    "rtl/fbc_sram_64x256.v",
    "rtl/fbc_sram_256x128.v",
    "rtl/fbc_sram_64x28.v",
    "rtl/fbc_slice_link_rx.v",
    "rtl/fbc_slice_reader.v",
    "rtl/fbc_quadtree.v",
    "rtl/fbc_offset_sum.v",
    "rtl/fbc_packer.v",
    "rtl/fbc_hdr_cache.v",
    "rtl/fbc_slice_link_tx.v",
    "rtl/fbc_slice.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "fbc_tb",
            "files": ["rtl/fbc_reset_sync.v", "rtl/fbc_clock_div.v", "rtl/fbc_reset_ctrl.v", "rtl/fbc_tile_rx.v", "rtl/fbc_link_xbar.v", "rtl/fbc_axi_wr.v", "rtl/fbc_lookup_router.v", "rtl/fbc_regs.v", "rtl/fbc_top.v", "tb/fbc_tb.sv", "tb/fbc_tb_l2.sv", "tb/fbc_tb_cfg.sv"],
            "inc": [],
            "data": ["tests/cases"],
            "seconds": 4,
            "timescale": "1ns/1ps",
            "instance": "dut.u_slice0",
            "plusargs": ["+test=workload", "+test=lookup", "+test=flood", "+test=rst_burst", "+test=reset_alone", "+test=reset_cross", "+test=power_up +verilator+rand+reset+2 +verilator+seed+7", "+test=axi_stall +seed=3", "+test=flush_evict", "+test=same_slice", "+test=w_rate", "+test=pending"]},
  "spec": "doc/interface.rst",
  "model": "model/fbc_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/fbc_slice/settings.tcl", "sdc": ["constraints/fbc_slice/func.sdc"]},
  "goal": {"figure": "bench_max_lookup_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
