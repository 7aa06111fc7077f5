tb/test_channel.sv
tb/ring_controller.sv
tb/echo_canceller_tb.sv
