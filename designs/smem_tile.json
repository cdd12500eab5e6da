{
  "top": "smem_tile",
  "files": [
    "rtl/common/bit_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/tile/smem_addr_gen.sv",
    "rtl/tile/smem_bank.sv",
    "rtl/tile/smem_bank_wide.sv",
    "rtl/tile/smem_desc_queue.sv",
    "rtl/tile/smem_fill_path.sv",
    "rtl/tile/smem_read_arbiter.sv",
    "rtl/tile/smem_read_port.sv",
    "rtl/tile/smem_semaphores.sv",
    "rtl/tile/smem_tag_table.sv",
    "rtl/tile/smem_tile.sv",
    "rtl/tile/smem_write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "titania_tb",
    "files": [
      "rtl/top/spine_pkg.sv",
      "rtl/top/async_fifo.sv",
      "rtl/top/domain_link.sv",
      "rtl/top/gray_counter.sv",
      "rtl/top/qualified_sync.sv",
      "rtl/top/spine_ahb.sv",
      "rtl/top/spine_axi.sv",
      "rtl/top/spine_clock_reset.sv",
      "rtl/top/spine_descriptors.sv",
      "rtl/top/spine_lost_reads.sv",
      "rtl/top/spine_pll_control.sv",
      "rtl/top/spine_requests.sv",
      "rtl/top/spine_reservation.sv",
      "rtl/top/spine_return.sv",
      "rtl/top/spine_tile_status.sv",
      "rtl/top/titania_smem.sv",
      "model/smem_model_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/bench_if.sv",
      "tb/ahb_master.sv",
      "tb/axi_read_memory.sv",
      "tb/mac_sequencer.sv",
      "tb/bench_program.sv",
      "tb/titania_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=semaphores",
      "+test=multicast",
      "+test=errors",
      "+test=ahb_map",
      "+test=reset_core",
      "+test=reset_noc",
      "+test=reset_fab",
      "+test=reset_ref",
      "+test=multicast_order",
      "+test=scan_clock"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/smem_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/tile.mk",
    "sdc": [
      "constraints/smem_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}