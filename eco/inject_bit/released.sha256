a39e96eb7a6b0bdd77e2a2a4803705766d162820771b4d458bab6a69b0c08ed7  build/ganymede_mxu/results/asap7/ganymede_mxu/base/6_final.odb
e3b27d5ce8ed852eedf004492caa985c800cdc0aaef153997f7824c790f70ce9  build/mxu_tile/results/asap7/mxu_tile/base/6_final.odb
