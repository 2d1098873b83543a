158a0e8732f3566765642485634384f2a1eb04e9d1d0fccb9a5c841ead5142b3  base/final/tpmi_lane.def
01397d3e3be4745240c03a6fbdff20501a9093a26b40f52cd4a598c857ca74aa  synth/tpmi_lane.v
3cf17574dc519ca32fbf7fde1acf5505775368b7caa92d86c1ad4cec3d77f0a7  base/final/tpmi_lane.v
