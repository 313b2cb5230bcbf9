level,run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
dsl_partition,1,15ce249,final,0.314,0.000,0.069,0,0,238441
dsl_master,1,6216c58,route,-0.065,-0.065,0.067,6,0,401650
dsl_master,2,6216c58,route,0.340,0.000,0.062,2,0,402606
dsl_partition,2,a0f8da4,final,0.508,0.000,0.047,0,0,236690
dsl_master,3,a0f8da4,final,0.778,0.000,0.113,0,0,430677
dsl_partition,3,d3ecfa0,final,0.451,0.000,0.099,0,0,236453
dsl_master,4,f1c5aa1,final,0.552,0.000,0.116,0,0,443398
dsl_master,5,140d91b,final,0.879,0.000,0.110,0,0,459412
dsl_master_count_clear,1,8e0d54d,final,0.628,0.000,0.110,0,0,460986
dsl_partition,4,429c1db,final,0.510,0.000,0.056,0,0,236690
dsl_master,6,429c1db,final,0.512,0.000,0.111,0,0,448939
dsl_partition,6,36eebab,final,0.628,0.000,0.098,0,0,239893
dsl_master,11,36eebab,final,0.706,0.000,0.112,0,0,452970
dsl_partition,7,0a1c960,final,0.636,0.000,0.095,0,0,247395
dsl_master,12,0a1c960,final,0.608,0.000,0.108,0,0,457818
dsl_master_sync_falling,1,54fd3c7,final,0.608,0.000,0.108,0,0,457818
dsl_partition,8,e4b5bc9,final,0.732,0.000,0.104,0,0,243529
dsl_master,13,e4b5bc9,final,0.750,0.000,0.107,0,0,450448
dsl_master_spare_join,1,e4b5bc9,final,0.750,0.000,0.106,0,0,450448
dsl_master_spare_join,2,6d07dc5,final,0.750,0.000,0.106,0,0,450448
dsl_master_compact,1,50e2064,final,0.576,0.000,0.110,0,0,457436
dsl_master_compact_spare_join,1,50e2064,final,0.566,0.000,0.108,0,0,457436
dsl_master_x64,1,a51bc80,final,0.676,0.000,0.108,1,0,449120
dsl_master_x64,2,472c5d9,final,0.549,0.000,0.110,1,0,448779
dsl_master_x64,3,5f601ae,final,0.509,0.000,0.100,2,0,447725
dsl_master_x64_spare_join,1,5f601ae,final,0.487,0.000,0.097,2,0,447725
