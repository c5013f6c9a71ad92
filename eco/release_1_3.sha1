# Release 1.3 stage databases and repaired DEF, as built by run release_1_3
# Generated with sha1sum in build/flow/results/ihp-sg13g2/rhodesite_vce of that run's build
af1fb4387fef96ec87c7bd0a53d8b8b204e571aa  base/1_synth.odb
c64d9fceb29bbcc31228ca6a90b9e0daa34b2cda  base/2_4_floorplan_pdn.odb
24f78a531898b58a0e0b3229c2a018cb8bc4baa1  base/3_5_place_dp.odb
91a7f73c0dc138f2b459ddc0090e8437a80d77f0  base/4_1_cts.odb
11dbb2bcb76bb93bfe679eca5484f573042684c2  base/5_1_grt.odb
a69386dfe3d20532a6e36111a90c5f5acdac66d0  base/5_2_route.odb
2fb182a956db4f8d2e95773f093755d0baa0759a  base/6_1_fill.odb
494c437cd19c020dc75730efc44fcc808acf8e74  base_eco/6_final.odb
6f6fadc0c1761f1b3a43bdca5ddd60390303faec  base_eco/6_final.def
