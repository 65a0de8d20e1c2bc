Test inputs that the project writes itself. The testbench makes its stimulus from seeds and needs no case file yet.
