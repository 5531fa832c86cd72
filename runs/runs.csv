Run,Netlist cells,Stage reached,WNS (ps),TNS (ps),Hold (ps),Overflow,DRC,Area (um2),Minutes,Record
synth_first,"41,141",synthesis,,,,,,"5,361",1.5,synth_first.rst
place_first,"41,141",placement,-349.4,-349.4,-11.7,,,"17,602",7.5,place_first.rst
pdn_m7,"41,141",grid (failed PDN-0179),,,,,,,,pdn_m7.rst
synth_138k,"138,480",synthesis,,,,,,"18,674",3.5,synth_first.rst
early_pdn,"138,480",early sign-off (sdc failed),,,,,,,11,early_pdn.rst
place_138k,"138,480",global placement (aborted),,,,,,,35,place_aborted.rst
place_183k,"183,560",repair (stopped),,,,,,,12,place_aborted.rst
