# The routed layout and the AHB-Lite inputs that the block leaves unread.
[vars]
flow_results = "build/flow/results/asap7/toliara_l1d/base"

[files]
synth = "build/synth/toliara_l1d.v"
def = "$flow_results/6_final.def"
gds = "$flow_results/6_final.gds"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_hmastlock", "ahb_hburst", "ahb_hprot", "ahb_hsize[2]", "ahb_htrans[0]",
  "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]",
  "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]",
  "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]",
  "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]",
  "ahb_haddr[31]", "ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]",
  "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
  "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite inputs that this slave does not need: word registers in a 256-byte window decoded from haddr[7:2], every access taken as a single word except the byte lanes of a SENSOR_STATUS write (hsize[1:0], haddr[1:0]), no protection or locking, htrans[1] alone tells an active transfer, and the register fields hold hwdata[25], [21:16], [15:8] and [0] only; hsize[2] names transfers wider than the 32-bit bus, which AHB-Lite does not allow here"
