{
  "top": "client_partition",
  "files": [
    "rtl/common/reset_sync.sv",
    "rtl/common/reset_sync_async.sv",
    "rtl/common/sync_bit.sv",
    "rtl/partition/client_partition.sv",
    "rtl/partition/crc8.sv",
    "rtl/partition/elastic_buffer.sv",
    "rtl/partition/gmp_decoder.sv",
    "rtl/partition/loop_filter.sv",
    "rtl/partition/nco.sv",
    "rtl/partition/odu1_framer.sv",
    "rtl/partition/phase_detector.sv",
    "rtl/partition/pll_control.sv",
    "rtl/partition/prefix_adder.sv",
    "rtl/partition/read_gearbox.sv",
    "rtl/partition/serial_multiplier.sv",
    "rtl/partition/tmr_register.sv",
    "rtl/partition/write_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.47,
      "target_ns": 7.47
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "demapper_tb",
    "files": [
      "rtl/top/amp_demux.sv",
      "rtl/top/axi_slave.sv",
      "rtl/top/client_bank.sv",
      "rtl/top/descrambler.sv",
      "rtl/top/fas_search.sv",
      "rtl/top/frame_aligner.sv",
      "rtl/top/global_bank.sv",
      "rtl/top/link_register.sv",
      "rtl/top/network_time.sv",
      "rtl/top/network_time_reference.sv",
      "rtl/top/odu2_overhead.sv",
      "rtl/top/register_bridge.sv",
      "rtl/top/demapper.sv",
      "tb/demapper_tb_pkg.sv",
      "tb/far_mapper.sv",
      "tb/axi_master.sv",
      "tb/client_checker.sv",
      "tb/buffer_monitor.sv",
      "tb/demapper_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_client0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=axi",
      "+test=align",
            "+test=justify",
      "+test=holdover",
      "+test=tref",
      "+test=tmr",
      "+test=offset",
      "+test=lowfill",
      "+test=vectors",
      "+test=margin"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/demapper.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/client_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "macro_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
