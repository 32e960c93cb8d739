{
  "rectify": [
    {
      "base_source": "u_csr.cfg_mig_en",
      "scope": "g_bank[0].u_bank",
      "new_net": "\\g_bank[0].u_bank.mig_allowed"
    },
    {
      "base_source": "u_csr.cfg_mig_en",
      "scope": "g_bank[1].u_bank",
      "new_net": "\\g_bank[1].u_bank.mig_allowed"
    },
    {
      "base_source": "u_csr.cfg_mig_en",
      "scope": "g_bank[2].u_bank",
      "new_net": "\\g_bank[2].u_bank.mig_allowed"
    },
    {
      "base_source": "u_csr.cfg_mig_en",
      "scope": "g_bank[3].u_bank",
      "new_net": "\\g_bank[3].u_bank.mig_allowed"
    },
    {
      "base_source": "u_csr.cfg_mig_en",
      "scope": "g_bank[4].u_bank",
      "new_net": "\\g_bank[4].u_bank.mig_allowed"
    },
    {
      "base_source": "u_csr.cfg_mig_en",
      "scope": "g_bank[5].u_bank",
      "new_net": "\\g_bank[5].u_bank.mig_allowed"
    },
    {
      "base_source": "u_csr.cfg_mig_en",
      "scope": "g_bank[6].u_bank",
      "new_net": "\\g_bank[6].u_bank.mig_allowed"
    },
    {
      "base_source": "u_csr.cfg_mig_en",
      "scope": "g_bank[7].u_bank",
      "new_net": "\\g_bank[7].u_bank.mig_allowed"
    }
  ],
  "copy_units": [
    "u_csr"
  ],
  "clocks": [
    "clk",
    "pclk"
  ],
  "scan": {
    "enable": "scan_en",
    "enable_value": 0,
    "outputs": [
      "scan_out"
    ]
  },
  "patterns": 4096,
  "seed": 1,
  "check_seed": 2,
  "reuse_min_minority": 64,
  "inverter": {
    "master": "INVx1_ASAP7_75t_L",
    "input": "A",
    "output": "Y"
  },
  "ties": {
    "0": {
      "master": "TIELOx1_ASAP7_75t_L",
      "output": "L"
    },
    "1": {
      "master": "TIEHIx1_ASAP7_75t_L",
      "output": "H"
    }
  },
  "port_buffer": {
    "master": "BUFx2_ASAP7_75t_L",
    "input": "A",
    "output": "Y"
  },
  "dont_use": [
    "*x1p*_ASAP7*",
    "*xp*_ASAP7*",
    "ICG*_ASAP7_75t_L"
  ],
  "limits": {
    "new_flops": 48,
    "cells_added": 500
  }
}
