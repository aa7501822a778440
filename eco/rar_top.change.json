{
  "generated_by": "python3 eco/make_change.py --level rar_top --start build/release-1.0/build/flow/rar_top/results/ihp-sg13g2/rar_top/base/4_cts.odb --synth build/flow/rar_top/results/ihp-sg13g2/rar_top/base/1_2_yosys.v --blackbox build/release-1.0/build/flow/rar_part/views/rar_part_typ.lib --registers 'u_ring_node/out_data*' --expect 'u_ring_node/out_data?3?*' 'u_ring_node/out_data?4?*' --work build/eco/rar_top --output build/eco/rar_top/change.json && python3 eco/pin_refs.py build/eco/rar_top/change.json build/eco/rar_top/start.json eco/rar_top.change.json",
  "level": "rar_top",
  "start": "build/release-1.0/build/flow/rar_top/results/ihp-sg13g2/rar_top/base/4_cts.odb",
  "synth": "build/flow/rar_top/results/ihp-sg13g2/rar_top/base/1_2_yosys.v",
  "changed_registers": [
    {
      "register": "u_ring_node/out_data\\[3\\]$_DFF_PN0_",
      "pin": "D",
      "old_net": "u_ring_node/_003_",
      "support": [
        "u_ring_node/addressed$_DFFE_PN0P_/Q",
        "u_ring_node/byte_valid$_DFF_PN0_/Q",
        "u_ring_node/data_phase$_DFF_PN0_/Q",
        "u_ring_node/reg_addr\\[0\\]$_DFFE_PN0P_/Q",
        "u_ring_node/reg_addr\\[1\\]$_DFFE_PN0P_/Q",
        "u_ring_node/reg_addr\\[2\\]$_DFFE_PN0P_/Q",
        "u_ring_node/reg_addr\\[3\\]$_DFFE_PN0P_/Q",
        "u_ring_node/write_packet$_DFFE_PN0P_/Q",
        "u_top_regs/u_late_drops/u_sync/q\\[0\\]$_DFF_PN0_/Q",
        "u_top_regs/u_late_drops/u_sync/q\\[1\\]$_DFF_PN0_/Q",
        "u_top_regs/u_late_drops/u_sync/q\\[2\\]$_DFF_PN0_/Q",
        "u_top_regs/u_late_drops/u_sync/q\\[3\\]$_DFF_PN0_/Q",
        "u_top_regs/u_late_drops/u_sync/q\\[4\\]$_DFF_PN0_/Q",
        "u_top_regs/u_late_drops/u_sync/q\\[5\\]$_DFF_PN0_/Q",
        "u_top_regs/u_late_drops/u_sync/q\\[6\\]$_DFF_PN0_/Q",
        "u_top_regs/u_late_drops/u_sync/q\\[7\\]$_DFF_PN0_/Q"
      ]
    },
    {
      "register": "u_ring_node/out_data\\[4\\]$_DFF_PN0_",
      "pin": "D",
      "old_net": "u_ring_node/_004_",
      "support": [
        "u_ring_node/addressed$_DFFE_PN0P_/Q",
        "u_ring_node/byte_valid$_DFF_PN0_/Q",
        "u_ring_node/data_phase$_DFF_PN0_/Q",
        "u_ring_node/reg_addr\\[0\\]$_DFFE_PN0P_/Q",
        "u_ring_node/reg_addr\\[1\\]$_DFFE_PN0P_/Q",
        "u_ring_node/reg_addr\\[2\\]$_DFFE_PN0P_/Q",
        "u_ring_node/reg_addr\\[3\\]$_DFFE_PN0P_/Q",
        "u_ring_node/write_packet$_DFFE_PN0P_/Q",
        "u_top_regs/u_frame_slips/u_sync/q\\[0\\]$_DFF_PN0_/Q",
        "u_top_regs/u_frame_slips/u_sync/q\\[1\\]$_DFF_PN0_/Q",
        "u_top_regs/u_frame_slips/u_sync/q\\[2\\]$_DFF_PN0_/Q",
        "u_top_regs/u_frame_slips/u_sync/q\\[3\\]$_DFF_PN0_/Q",
        "u_top_regs/u_frame_slips/u_sync/q\\[4\\]$_DFF_PN0_/Q",
        "u_top_regs/u_frame_slips/u_sync/q\\[5\\]$_DFF_PN0_/Q",
        "u_top_regs/u_frame_slips/u_sync/q\\[6\\]$_DFF_PN0_/Q",
        "u_top_regs/u_frame_slips/u_sync/q\\[7\\]$_DFF_PN0_/Q"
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
    "eco_out_data_4_term",
    "eco_n9",
    "eco_n10",
    "eco_n11",
    "eco_n12",
    "eco_n13",
    "eco_n14",
    "eco_n15",
    "eco_out_data_3_term",
    "eco_out_data_3",
    "eco_out_data_4"
  ],
  "cells": [
    {
      "instance": "spare_1_10",
      "master": "sg13g2_or2_1",
      "x_um": 1225.44,
      "y_um": 1304.1,
      "connect": {
        "A": "pin:u_top_regs/_57_/Y",
        "B": "pin:u_ring_node/_065_/Y",
        "X": "eco_n1"
      }
    },
    {
      "instance": "spare_1_2",
      "master": "sg13g2_nor2_1",
      "x_um": 1203.36,
      "y_um": 1304.1,
      "connect": {
        "A": "pin:u_top_regs/u_frame_slips/u_sync/q\\[5\\]$_DFF_PN0_/Q",
        "B": "pin:u_top_regs/u_frame_slips/u_sync/q\\[0\\]$_DFF_PN0_/Q",
        "Y": "eco_n2"
      }
    },
    {
      "instance": "spare_1_15",
      "master": "sg13g2_nor2_1",
      "x_um": 1253.28,
      "y_um": 1304.1,
      "connect": {
        "A": "pin:u_top_regs/u_frame_slips/u_sync/q\\[1\\]$_DFF_PN0_/Q",
        "B": "pin:u_top_regs/u_frame_slips/u_sync/q\\[2\\]$_DFF_PN0_/Q",
        "Y": "eco_n3"
      }
    },
    {
      "instance": "spare_1_23",
      "master": "sg13g2_or2_1",
      "x_um": 1275.36,
      "y_um": 1304.1,
      "connect": {
        "A": "pin:u_top_regs/u_frame_slips/u_sync/q\\[3\\]$_DFF_PN0_/Q",
        "B": "pin:u_top_regs/u_frame_slips/u_sync/q\\[4\\]$_DFF_PN0_/Q",
        "X": "eco_n4"
      }
    },
    {
      "instance": "spare_21_23",
      "master": "sg13g2_or2_1",
      "x_um": 1089.12,
      "y_um": 1304.1,
      "connect": {
        "A": "pin:u_top_regs/u_frame_slips/u_sync/q\\[6\\]$_DFF_PN0_/Q",
        "B": "pin:u_top_regs/u_frame_slips/u_sync/q\\[7\\]$_DFF_PN0_/Q",
        "X": "eco_n5"
      }
    },
    {
      "instance": "spare_21_15",
      "master": "sg13g2_nor2_1",
      "x_um": 1067.04,
      "y_um": 1304.1,
      "connect": {
        "A": "eco_n4",
        "B": "eco_n5",
        "Y": "eco_n6"
      }
    },
    {
      "instance": "spare_1_8",
      "master": "sg13g2_nand3_1",
      "x_um": 1220.64,
      "y_um": 1304.1,
      "connect": {
        "A": "eco_n2",
        "B": "eco_n3",
        "C": "eco_n6",
        "Y": "eco_n7"
      }
    },
    {
      "instance": "spare_1_3",
      "master": "sg13g2_inv_2",
      "x_um": 1205.28,
      "y_um": 1304.1,
      "connect": {
        "A": "eco_n7",
        "Y": "eco_n8"
      }
    },
    {
      "instance": "spare_3_2",
      "master": "sg13g2_nor2_1",
      "x_um": 1389.6,
      "y_um": 1304.1,
      "connect": {
        "A": "eco_n1",
        "B": "eco_n8",
        "Y": "eco_out_data_4_term"
      }
    },
    {
      "instance": "spare_0_2",
      "master": "sg13g2_nor2_1",
      "x_um": 1203.36,
      "y_um": 1111.32,
      "connect": {
        "A": "pin:u_top_regs/u_late_drops/u_sync/q\\[6\\]$_DFF_PN0_/Q",
        "B": "pin:u_top_regs/u_late_drops/u_sync/q\\[5\\]$_DFF_PN0_/Q",
        "Y": "eco_n9"
      }
    },
    {
      "instance": "spare_0_15",
      "master": "sg13g2_nor2_1",
      "x_um": 1253.28,
      "y_um": 1111.32,
      "connect": {
        "A": "pin:u_top_regs/u_late_drops/u_sync/q\\[4\\]$_DFF_PN0_/Q",
        "B": "pin:u_top_regs/u_late_drops/u_sync/q\\[0\\]$_DFF_PN0_/Q",
        "Y": "eco_n10"
      }
    },
    {
      "instance": "spare_0_10",
      "master": "sg13g2_or2_1",
      "x_um": 1225.44,
      "y_um": 1111.32,
      "connect": {
        "A": "pin:u_top_regs/u_late_drops/u_sync/q\\[1\\]$_DFF_PN0_/Q",
        "B": "pin:u_top_regs/u_late_drops/u_sync/q\\[2\\]$_DFF_PN0_/Q",
        "X": "eco_n11"
      }
    },
    {
      "instance": "spare_3_10",
      "master": "sg13g2_or2_1",
      "x_um": 1411.68,
      "y_um": 1304.1,
      "connect": {
        "A": "pin:u_top_regs/u_late_drops/u_sync/q\\[3\\]$_DFF_PN0_/Q",
        "B": "pin:u_top_regs/u_late_drops/u_sync/q\\[7\\]$_DFF_PN0_/Q",
        "X": "eco_n12"
      }
    },
    {
      "instance": "spare_21_2",
      "master": "sg13g2_nor2_1",
      "x_um": 1017.12,
      "y_um": 1304.1,
      "connect": {
        "A": "eco_n11",
        "B": "eco_n12",
        "Y": "eco_n13"
      }
    },
    {
      "instance": "spare_1_21",
      "master": "sg13g2_nand3_1",
      "x_um": 1270.56,
      "y_um": 1304.1,
      "connect": {
        "A": "eco_n9",
        "B": "eco_n10",
        "C": "eco_n13",
        "Y": "eco_n14"
      }
    },
    {
      "instance": "spare_1_16",
      "master": "sg13g2_inv_2",
      "x_um": 1255.2,
      "y_um": 1304.1,
      "connect": {
        "A": "eco_n14",
        "Y": "eco_n15"
      }
    },
    {
      "instance": "spare_3_15",
      "master": "sg13g2_nor2_1",
      "x_um": 1439.52,
      "y_um": 1304.1,
      "connect": {
        "A": "eco_n1",
        "B": "eco_n15",
        "Y": "eco_out_data_3_term"
      }
    },
    {
      "instance": "spare_3_23",
      "master": "sg13g2_or2_1",
      "x_um": 1461.6,
      "y_um": 1304.1,
      "connect": {
        "A": "pin:u_ring_node/_095_/Y",
        "B": "eco_out_data_3_term",
        "X": "eco_out_data_3"
      }
    },
    {
      "instance": "spare_0_23",
      "master": "sg13g2_or2_1",
      "x_um": 1275.36,
      "y_um": 1111.32,
      "connect": {
        "A": "pin:u_ring_node/_092_/Y",
        "B": "eco_out_data_4_term",
        "X": "eco_out_data_4"
      }
    }
  ],
  "breaks": [
    {
      "instance": "u_ring_node/out_data\\[3\\]$_DFF_PN0_",
      "pin": "D",
      "old_net": "pin:u_ring_node/_095_/Y",
      "new_net": "eco_out_data_3"
    },
    {
      "instance": "u_ring_node/out_data\\[4\\]$_DFF_PN0_",
      "pin": "D",
      "old_net": "pin:u_ring_node/_092_/Y",
      "new_net": "eco_out_data_4"
    }
  ]
}
