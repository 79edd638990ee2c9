# Written by flow/eco_patch.py from the clip-guard patch of the routed base

[frozen]
except = [
  "u_control.clip_guard[0]$_DFFE_PP0P_",
  "u_control.clip_guard[1]$_DFFE_PP0P_",
  "u_control.clip_guard[2]$_DFFE_PP0P_",
  "u_control.clip_guard[3]$_DFFE_PP0P_",
  "u_control.clip_guard[4]$_DFFE_PP0P_",
  "_41968_",
  "_41987_",
  "_42001_",
  "_42016_",
  "_42029_",
  "_47242_",
  "_47254_",
  "_47261_",
  "_47272_",
  "rebuffer2470",
  "rebuffer2488",
  "rebuffer88",
  "rebuffer9378",
  "_41938_",
  "_41964_",
  "_41965_",
  "_41982_",
  "_41983_",
  "_41984_",
  "_41986_",
  "_41997_",
  "_41998_",
  "_41999_",
  "_42000_",
  "_42012_",
  "_42013_",
  "_42014_",
  "_42015_",
  "_42024_",
  "_42026_",
  "_42027_",
  "_47271_",
  "rebuffer199",
  "_41937_",
  "_42011_",
  "_47269_",
  "_47270_",
  "_41934_",
  "_41936_",
  "_47266_",
  "_47264_",
  "_47262_",
  "_47260_",
  "_47258_",
  "_47256_",
  "_47253_",
  "_47251_",
  "_47252_",
  "_47249_",
  "_47247_",
  "_47245_",
  "_47243_",
  "_47241_",
]
reason = "the new CLIP_GUARD registers are new sinks of existing ungated core_clk leaves, and the cells that the patch left without a load are removed from their places"
