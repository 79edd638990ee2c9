# Written by flow/eco_patch.py from the clip-guard patch of the routed base

[frozen]
except = [
  "u_control.clip_guard[0]$_DFFE_PP0P_",
  "u_control.clip_guard[1]$_DFFE_PP0P_",
  "u_control.clip_guard[2]$_DFFE_PP0P_",
  "u_control.clip_guard[3]$_DFFE_PP0P_",
  "u_control.clip_guard[4]$_DFFE_PP0P_",
  "_37588_",
  "_37648_",
  "_38252_",
  "_38275_",
  "_38289_",
  "_38308_",
  "_38323_",
  "_42584_",
  "_42589_",
  "_42590_",
  "_42592_",
  "_42594_",
  "_42596_",
  "_42598_",
  "_42600_",
  "_42602_",
  "_42607_",
  "rebuffer11021",
  "rebuffer2121",
  "_37647_",
  "_38240_",
  "_38249_",
  "_38251_",
  "_38270_",
  "_38271_",
  "_38273_",
  "_38274_",
  "_38284_",
  "_38286_",
  "_38287_",
  "_38288_",
  "_38304_",
  "_38306_",
  "_38307_",
  "_38318_",
  "_38319_",
  "_38322_",
  "_42587_",
  "_42605_",
  "_42606_",
  "_37587_",
  "_38239_",
  "_38305_",
  "_42603_",
  "_38236_",
  "_38238_",
  "_42601_",
  "_42599_",
  "_42597_",
  "_42595_",
  "_42593_",
  "_42591_",
  "_42588_",
  "_42585_",
  "_42583_",
  "_42581_",
  "_42579_",
]
reason = "the new CLIP_GUARD registers are new sinks of existing ungated core_clk leaves, and the cells that the patch left without a load are removed from their places"
