# Kit files that the GDS is streamed from: cell and SRAM GDS, LEF, and the stream layer map
# Generated with sha256sum at the first run of the metal revision 0x01 stage
6ee92931ad70eeb8f79ca89fe0d4f38892d9e7e14d1a1b21bfb7118e55bf232f  $FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
aac2cecc5b5f9ba58fdf4ab9de9adcdb800084c08491208d1f9530889626e58e  $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
c7575039af0b124e1834c407bfb9ac7a2db576d1e3533d98474dad3fbc2af589  $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
bec60c325ab5f4b2c141f2c697b6c2b47d87c8404943ee38e375c4adbca27039  $FLOW_HOME/platforms/ihp-sg13g2/sg13g2.lyt
7a359ddacd8f4517b5986e6cc46c436ba2232aaf6951f7d0f2849c920f338207  $FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map
a85e0219887fe7b09c569d37a3e180697ef93615e467fb2e208c754a19f3ba42  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
be365f4b96dc27b1591b8fcc92f144cb7b74f72a399fd6df5adc92e63f44cae3  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
5ea60dd194594f6587906683e5ca44759d6e847297b99085a4cb889e046cce03  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
93aced65c204c35cc3a9e0315048346df149b6957fd95787df1a2ee0b1bb274b  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
2b99aab0f9c140959455b56e9a5da2f639f8525286f2b82cf1ab597f27e6213b  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds
5d6da80c6cb9266cdc2810695899a068f93bdfcd819f7cb4bef5320ed0eb2598  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
3e069a7f0011eef53f69f8f2015497b123837e4be7d3102a2f9412920e5989d4  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
246405148ef9df63af32d955f20491c4d087678d03cbfec3eb3ad6653fc8d4c3  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
