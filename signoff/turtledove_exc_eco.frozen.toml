# Written by flow/eco_patch.py from the clip-guard patch of the routed base

[frozen]
except = [
  "u_control.clip_guard[0]$_DFFE_PP0P_",
  "u_control.clip_guard[1]$_DFFE_PP0P_",
  "u_control.clip_guard[2]$_DFFE_PP0P_",
  "u_control.clip_guard[3]$_DFFE_PP0P_",
  "u_control.clip_guard[4]$_DFFE_PP0P_",
  "_55646_",
  "_55667_",
  "_55685_",
  "_55702_",
  "_55715_",
  "_55759_",
  "_55763_",
  "_57301_",
  "_57305_",
  "_57307_",
  "_66524_",
  "_66525_",
  "_66527_",
  "_66529_",
  "_66531_",
  "_66533_",
  "_66535_",
  "_66542_",
  "_55660_",
  "_55661_",
  "_55664_",
  "_55666_",
  "_55700_",
  "_55701_",
  "_55709_",
  "_55711_",
  "_55712_",
  "_55714_",
  "_55758_",
  "_55762_",
  "_66540_",
  "_55645_",
  "_55656_",
  "_55657_",
  "_55658_",
  "_55659_",
  "_55662_",
  "_55663_",
  "_55684_",
  "_55691_",
  "_55696_",
  "_55697_",
  "_55699_",
  "_55705_",
  "_55706_",
  "_55707_",
  "_55708_",
  "_66538_",
  "_55616_",
  "_55636_",
  "_55640_",
  "_55644_",
  "_55678_",
  "_55679_",
  "_55682_",
  "_55683_",
  "_55694_",
  "_55698_",
  "_66536_",
  "_55596_",
  "_55601_",
  "_55609_",
  "_55615_",
  "_55635_",
  "_55673_",
  "_55674_",
  "_55676_",
  "_55677_",
  "_55680_",
  "_55681_",
  "_55693_",
  "_66534_",
  "_55631_",
  "_55634_",
  "_66532_",
  "_66530_",
  "fanout13220",
  "_66528_",
  "_66526_",
  "_57308_",
  "_57306_",
  "_57304_",
  "_57302_",
  "_57300_",
  "_57299_",
]
reason = "the new CLIP_GUARD registers are new sinks of existing ungated core_clk leaves, and the cells that the patch left without a load are removed from their places"
