{
  "top": "second_block",
  "files": [
    "rtl/second_block.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sys_clock",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "bus_clock",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "sys_reset_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bus_reset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "second_block_bench",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 1,
    "plusargs": []
  },
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/second_block_modes.sdc"
    ]
  }
}
