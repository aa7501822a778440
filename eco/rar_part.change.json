{
  "generated_by": "python3 eco/make_change.py --level rar_part --start build/release-1.0/build/flow/rar_part/results/ihp-sg13g2/rar_part/eco/6_final.odb --synth build/flow/rar_part/results/ihp-sg13g2/rar_part/base/1_2_yosys.v --registers 'u_ring_node/out_data*' --expect 'u_ring_node/out_data?6?*' --work build/eco/rar_part --output build/eco/rar_part/change.json && python3 eco/pin_refs.py build/eco/rar_part/change.json build/eco/rar_part/start.json eco/rar_part.change.json",
  "level": "rar_part",
  "start": "build/release-1.0/build/flow/rar_part/results/ihp-sg13g2/rar_part/eco/6_final.odb",
  "synth": "build/flow/rar_part/results/ihp-sg13g2/rar_part/base/1_2_yosys.v",
  "changed_registers": [
    {
      "register": "u_ring_node/out_data\\[6\\]$_DFF_PN0_",
      "pin": "D",
      "old_net": "u_ring_node/_006_",
      "support": [
        "u_regs/u_range_drops/u_sync/q\\[0\\]$_DFF_PN0_/Q",
        "u_regs/u_range_drops/u_sync/q\\[1\\]$_DFF_PN0_/Q",
        "u_regs/u_range_drops/u_sync/q\\[2\\]$_DFF_PN0_/Q",
        "u_regs/u_range_drops/u_sync/q\\[3\\]$_DFF_PN0_/Q",
        "u_regs/u_range_drops/u_sync/q\\[4\\]$_DFF_PN0_/Q",
        "u_regs/u_range_drops/u_sync/q\\[5\\]$_DFF_PN0_/Q",
        "u_regs/u_range_drops/u_sync/q\\[6\\]$_DFF_PN0_/Q",
        "u_regs/u_range_drops/u_sync/q\\[7\\]$_DFF_PN0_/Q",
        "u_ring_node/addressed$_DFFE_PN0P_/Q",
        "u_ring_node/byte_valid$_DFF_PN0_/Q",
        "u_ring_node/data_phase$_DFF_PN0_/Q",
        "u_ring_node/reg_addr\\[0\\]$_DFFE_PN0P_/Q",
        "u_ring_node/reg_addr\\[1\\]$_DFFE_PN0P_/Q",
        "u_ring_node/reg_addr\\[2\\]$_DFFE_PN0P_/Q",
        "u_ring_node/reg_addr\\[3\\]$_DFFE_PN0P_/Q",
        "u_ring_node/write_packet$_DFFE_PN0P_/Q"
      ]
    }
  ],
  "nets": [
    "eco_n1",
    "eco_n2",
    "eco_n3",
    "eco_n4",
    "eco_n5",
    "eco_n6",
    "eco_n7",
    "eco_n8",
    "eco_out_data_6_term",
    "eco_out_data_6"
  ],
  "cells": [
    {
      "instance": "spare_8_3",
      "master": "sg13g2_inv_2",
      "x_um": 290.88,
      "y_um": 94.5,
      "connect": {
        "A": "pin:u_ring_node/_065_/Y",
        "Y": "eco_n1"
      }
    },
    {
      "instance": "spare_8_15",
      "master": "sg13g2_nor2_1",
      "x_um": 338.88,
      "y_um": 94.5,
      "connect": {
        "A": "pin:u_regs/u_range_drops/u_sync/q\\[3\\]$_DFF_PN0_/Q",
        "B": "pin:u_regs/u_range_drops/u_sync/q\\[4\\]$_DFF_PN0_/Q",
        "Y": "eco_n2"
      }
    },
    {
      "instance": "spare_8_2",
      "master": "sg13g2_nor2_1",
      "x_um": 288.96,
      "y_um": 94.5,
      "connect": {
        "A": "pin:u_regs/u_range_drops/u_sync/q\\[6\\]$_DFF_PN0_/Q",
        "B": "pin:u_regs/u_range_drops/u_sync/q\\[0\\]$_DFF_PN0_/Q",
        "Y": "eco_n3"
      }
    },
    {
      "instance": "spare_14_2",
      "master": "sg13g2_nor2_1",
      "x_um": 485.76,
      "y_um": 94.5,
      "connect": {
        "A": "pin:u_regs/u_range_drops/u_sync/q\\[2\\]$_DFF_PN0_/Q",
        "B": "pin:u_regs/u_range_drops/u_sync/q\\[7\\]$_DFF_PN0_/Q",
        "Y": "eco_n4"
      }
    },
    {
      "instance": "spare_14_15",
      "master": "sg13g2_nor2_1",
      "x_um": 535.68,
      "y_um": 94.5,
      "connect": {
        "A": "pin:u_regs/u_range_drops/u_sync/q\\[5\\]$_DFF_PN0_/Q",
        "B": "pin:u_regs/u_range_drops/u_sync/q\\[1\\]$_DFF_PN0_/Q",
        "Y": "eco_n5"
      }
    },
    {
      "instance": "spare_14_9",
      "master": "sg13g2_and2_1",
      "x_um": 505.44,
      "y_um": 94.5,
      "connect": {
        "A": "eco_n4",
        "B": "eco_n5",
        "X": "eco_n6"
      }
    },
    {
      "instance": "spare_8_8",
      "master": "sg13g2_nand3_1",
      "x_um": 306.24,
      "y_um": 94.5,
      "connect": {
        "A": "eco_n2",
        "B": "eco_n3",
        "C": "eco_n6",
        "Y": "eco_n7"
      }
    },
    {
      "instance": "spare_14_8",
      "master": "sg13g2_nand3_1",
      "x_um": 503.04,
      "y_um": 94.5,
      "connect": {
        "A": "eco_n1",
        "B": "eco_n7",
        "C": "pin:u_regs/_0637_/Y",
        "Y": "eco_n8"
      }
    },
    {
      "instance": "spare_14_3",
      "master": "sg13g2_inv_2",
      "x_um": 487.68,
      "y_um": 94.5,
      "connect": {
        "A": "eco_n8",
        "Y": "eco_out_data_6_term"
      }
    },
    {
      "instance": "spare_8_10",
      "master": "sg13g2_or2_1",
      "x_um": 311.04,
      "y_um": 94.5,
      "connect": {
        "A": "pin:u_ring_node/_076_/Y",
        "B": "eco_out_data_6_term",
        "X": "eco_out_data_6"
      }
    }
  ],
  "breaks": [
    {
      "instance": "u_ring_node/out_data\\[6\\]$_DFF_PN0_",
      "pin": "D",
      "old_net": "pin:u_ring_node/_076_/Y",
      "new_net": "eco_out_data_6"
    }
  ]
}
