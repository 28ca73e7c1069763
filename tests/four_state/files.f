tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram7_256x256.sv
tb/models/fakeram_256x128.sv
tests/four_state/mdet_four_state_tb.sv
