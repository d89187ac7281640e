include = "signoff/kolyma_dba.limits.toml"
name = "kolyma_dba-fix"
design = "build/fix/design.json"
patience = 3

[files]
synth = "build/fix/synth/kolyma_dba.v"
def = "build/fix/final/kolyma_dba.def"
gds = "build/fix/final/kolyma_dba.gds"

[decks]
density = true

# START
# The release 1.3 routed and filled layout, as its final DEF. The except
# list is written by make fix-frozen from the ECO's report of the start
# cells that it removes or moves (build/fix/flow/reports/fix_frozen.txt).
[frozen]
start = "build/refill/final/kolyma_dba.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_075973_", "_075990_", "_076179_", "_076235_", "_076329_", "_076330_", "_076332_", "_076333_", "_076336_", "_076337_", "_076338_", "_076577_", "_079351_", "_085542_", "_085843_", "_087178_", "_087179_", "_088785_", "_090347_", "_090632_", "_090642_", "_091014_", "_097895_", "_097897_", "_097898_", "_097903_", "_097920_", "_097921_", "_099621_", "_099622_", "_099623_", "_099683_", "_099684_", "_099685_", "_099686_", "_099687_", "_099688_", "_099689_", "_099691_", "_099692_", "_099693_", "_099694_", "_099695_", "_099697_", "_099699_", "_099700_", "_099701_", "_099702_", "_099703_", "_099704_", "_099705_", "_099706_", "_099707_", "_099708_", "_099709_", "_099710_", "_099711_", "_099712_", "_099713_", "_099714_", "_099716_", "_099769_", "_099771_", "_099772_", "_099928_", "_099930_", "_099931_", "_100511_", "_100563_", "_100638_", "_101721_", "_101927_", "_101947_", "_102011_", "_102017_", "_102233_", "_108426_", "_108428_", "_108429_", "_108877_", "_108882_", "_108883_", "_108884_", "_108885_", "_108886_", "_108887_", "_108888_", "_108889_", "_108891_", "_108904_", "_108905_", "_108906_", "_108908_", "_108944_", "_109575_", "_109697_", "_109885_", "_109886_", "_116400_", "_116401_", "_116432_", "_116434_", "_116435_", "_116462_", "_116464_", "_116465_", "_116495_", "_116519_", "_116526_", "_116528_", "_116529_", "_116589_", "_116590_", "_116591_", "_116592_", "_116593_", "_116594_", "_116596_", "_116597_", "_116598_", "_116639_", "_116758_", "_117220_", "_117764_", "_123501_", "_123503_", "_123504_", "_123559_", "_124552_", "_127398_", "_129520_", "_129522_", "_129523_", "_129854_", "_133283_", "_133285_", "_133286_", "_133302_", "_133304_", "_133305_", "_136936_", "_136938_", "_136939_", "_137852_", "_138978_", "_138980_", "_139885_", "_140269_", "_140270_", "clkbuf_0__000965_", "clkbuf_6_39__f_clock_region_band_west26726", "clkbuf_leaf_121_clock_region_band_west26726", "clkbuf_leaf_143_clock_region_band_west26726", "clkbuf_leaf_312_clock_region_band_west26726", "clkbuf_leaf_315_clock_region_band_west26726", "clkbuf_leaf_317_clock_region_band_west26726", "clkbuf_leaf_805_clock_region_north26729", "eco_cell_1058", "eco_cell_1059", "eco_cell_1061", "eco_cell_1062", "eco_cell_1063", "eco_cell_1152", "eco_cell_1153", "eco_cell_1162", "eco_cell_1369", "eco_cell_1370", "eco_cell_1371", "eco_cell_1452", "eco_cell_1453", "eco_cell_1454", "eco_cell_1724", "eco_cell_1731", "eco_cell_1732", "eco_cell_1733", "eco_cell_1766", "eco_cell_1767", "eco_cell_1769", "eco_cell_1770", "eco_cell_1802", "eco_cell_1805", "eco_cell_1829", "eco_cell_1988", "eco_cell_2081", "eco_cell_2082", "eco_cell_2090", "eco_cell_2091", "eco_cell_2099", "eco_cell_2100", "eco_cell_2106", "eco_cell_2107", "eco_cell_2112", "eco_cell_2118", "eco_cell_2119", "eco_cell_2123", "eco_cell_2124", "eco_cell_2129", "eco_cell_2130", "eco_cell_2131", "eco_cell_2137", "eco_cell_2139", "eco_cell_2141", "eco_cell_2144", "eco_cell_2146", "eco_cell_2147", "eco_cell_2148", "eco_cell_2149", "eco_cell_2157", "eco_cell_2162", "eco_cell_2163", "eco_cell_2165", "eco_cell_2167", "eco_cell_2168", "eco_cell_2169", "eco_cell_2177", "eco_cell_2191", "eco_cell_2192", "eco_cell_2194", "eco_cell_2200", "eco_cell_2201", "eco_cell_2212", "eco_cell_2213", "eco_cell_2214", "eco_cell_2220", "eco_cell_2221", "eco_cell_2222", "eco_cell_227", "eco_cell_2274", "eco_cell_2275", "eco_cell_2278", "eco_cell_2279", "eco_cell_228", "eco_cell_2280", "eco_cell_2284", "eco_cell_2285", "eco_cell_2288", "eco_cell_2289", "eco_cell_229", "eco_cell_2290", "eco_cell_2293", "eco_cell_2295", "eco_cell_2296", "eco_cell_2299", "eco_cell_2301", "eco_cell_2302", "eco_cell_2303", "eco_cell_2305", "eco_cell_2308", "eco_cell_2310", "eco_cell_2312", "eco_cell_2314", "eco_cell_2315", "eco_cell_2316", "eco_cell_2322", "eco_cell_2324", "eco_cell_2326", "eco_cell_2328", "eco_cell_2329", "eco_cell_2330", "eco_cell_2333", "eco_cell_2335", "eco_cell_2337", "eco_cell_2339", "eco_cell_2340", "eco_cell_2341", "eco_cell_2345", "eco_cell_2347", "eco_cell_2349", "eco_cell_2351", "eco_cell_2352", "eco_cell_2355", "eco_cell_2357", "eco_cell_2359", "eco_cell_2361", "eco_cell_2362", "eco_cell_2363", "eco_cell_2364", "eco_cell_2365", "eco_cell_2385", "eco_cell_2386", "eco_cell_2411", "eco_cell_2412", "eco_cell_2415", "eco_cell_2416", "eco_cell_2417", "eco_cell_2421", "eco_cell_2422", "eco_cell_2425", "eco_cell_2426", "eco_cell_2427", "eco_cell_2430", "eco_cell_2432", "eco_cell_2433", "eco_cell_2436", "eco_cell_2438", "eco_cell_2439", "eco_cell_2440", "eco_cell_2443", "eco_cell_2445", "eco_cell_2447", "eco_cell_2449", "eco_cell_2450", "eco_cell_2451", "eco_cell_2456", "eco_cell_2458", "eco_cell_2460", "eco_cell_2462", "eco_cell_2463", "eco_cell_2466", "eco_cell_2468", "eco_cell_2470", "eco_cell_2472", "eco_cell_2473", "eco_cell_2474", "eco_cell_2478", "eco_cell_2480", "eco_cell_2482", "eco_cell_2484", "eco_cell_2485", "eco_cell_2488", "eco_cell_2490", "eco_cell_2492", "eco_cell_2494", "eco_cell_2495", "eco_cell_2496", "eco_cell_2497", "eco_cell_2498", "eco_cell_2499", "eco_cell_2532", "eco_cell_2534", "eco_cell_2535", "eco_cell_2538", "eco_cell_2539", "eco_cell_2540", "eco_cell_2543", "eco_cell_2545", "eco_cell_2546", "eco_cell_2550", "eco_cell_2551", "eco_cell_2554", "eco_cell_2555", "eco_cell_2556", "eco_cell_2559", "eco_cell_2561", "eco_cell_2562", "eco_cell_2563", "eco_cell_2566", "eco_cell_2568", "eco_cell_2570", "eco_cell_2572", "eco_cell_2573", "eco_cell_2574", "eco_cell_2579", "eco_cell_2581", "eco_cell_2583", "eco_cell_2585", "eco_cell_2586", "eco_cell_2589", "eco_cell_2591", "eco_cell_2593", "eco_cell_2595", "eco_cell_2596", "eco_cell_2597", "eco_cell_2601", "eco_cell_2603", "eco_cell_2605", "eco_cell_2607", "eco_cell_2608", "eco_cell_2611", "eco_cell_2613", "eco_cell_2615", "eco_cell_2617", "eco_cell_2618", "eco_cell_2619", "eco_cell_2620", "eco_cell_2621", "eco_cell_2623", "eco_cell_2624", "eco_cell_2718", "eco_cell_2719", "eco_cell_2722", "eco_cell_2723", "eco_cell_2724", "eco_cell_2727", "eco_cell_2729", "eco_cell_2730", "eco_cell_2734", "eco_cell_2735", "eco_cell_2738", "eco_cell_2739", "eco_cell_2740", "eco_cell_2743", "eco_cell_2745", "eco_cell_2746", "eco_cell_2747", "eco_cell_2750", "eco_cell_2752", "eco_cell_2754", "eco_cell_2756", "eco_cell_2757", "eco_cell_2758", "eco_cell_2763", "eco_cell_2765", "eco_cell_2767", "eco_cell_2769", "eco_cell_2770", "eco_cell_2773", "eco_cell_2775", "eco_cell_2777", "eco_cell_2779", "eco_cell_2780", "eco_cell_2783", "eco_cell_2784", "eco_cell_2785", "eco_cell_2789", "eco_cell_2791", "eco_cell_2793", "eco_cell_2795", "eco_cell_2796", "eco_cell_2799", "eco_cell_2801", "eco_cell_2803", "eco_cell_2805", "eco_cell_2806", "eco_cell_2807", "eco_cell_2808", "eco_cell_2809", "eco_cell_284", "eco_cell_2844", "eco_cell_2845", "eco_cell_2848", "eco_cell_285", "eco_cell_2850", "eco_cell_2851", "eco_cell_2852", "eco_cell_2856", "eco_cell_2857", "eco_cell_2860", "eco_cell_2861", "eco_cell_2862", "eco_cell_2865", "eco_cell_2867", "eco_cell_2868", "eco_cell_2871", "eco_cell_2873", "eco_cell_2874", "eco_cell_2875", "eco_cell_2878", "eco_cell_2880", "eco_cell_2882", "eco_cell_2884", "eco_cell_2885", "eco_cell_2886", "eco_cell_2891", "eco_cell_2893", "eco_cell_2895", "eco_cell_2897", "eco_cell_2898", "eco_cell_290", "eco_cell_2901", "eco_cell_2903", "eco_cell_2905", "eco_cell_2907", "eco_cell_2908", "eco_cell_2909", "eco_cell_2915", "eco_cell_2916", "eco_cell_2917", "eco_cell_2919", "eco_cell_2921", "eco_cell_2923", "eco_cell_2924", "eco_cell_2927", "eco_cell_2929", "eco_cell_2931", "eco_cell_2933", "eco_cell_2934", "eco_cell_2935", "eco_cell_2936", "eco_cell_2937", "eco_cell_2938", "eco_cell_2959", "eco_cell_2961", "eco_cell_2962", "eco_cell_2965", "eco_cell_2966", "eco_cell_2967", "eco_cell_2970", "eco_cell_2972", "eco_cell_2973", "eco_cell_2977", "eco_cell_2978", "eco_cell_2981", "eco_cell_2982", "eco_cell_2983", "eco_cell_2986", "eco_cell_2988", "eco_cell_2989", "eco_cell_2990", "eco_cell_2991", "eco_cell_2994", "eco_cell_2996", "eco_cell_2998", "eco_cell_3000", "eco_cell_3001", "eco_cell_3002", "eco_cell_3005", "eco_cell_3007", "eco_cell_3009", "eco_cell_3011", "eco_cell_3012", "eco_cell_3013", "eco_cell_3018", "eco_cell_3020", "eco_cell_3022", "eco_cell_3024", "eco_cell_3025", "eco_cell_3028", "eco_cell_3030", "eco_cell_3032", "eco_cell_3034", "eco_cell_3035", "eco_cell_3036", "eco_cell_3039", "eco_cell_3041", "eco_cell_3043", "eco_cell_3045", "eco_cell_3046", "eco_cell_3047", "eco_cell_3048", "eco_cell_3066", "eco_cell_3067", "eco_cell_3070", "eco_cell_3071", "eco_cell_3072", "eco_cell_3076", "eco_cell_3077", "eco_cell_3080", "eco_cell_3081", "eco_cell_3082", "eco_cell_3085", "eco_cell_3087", "eco_cell_3088", "eco_cell_3091", "eco_cell_3093", "eco_cell_3094", "eco_cell_3095", "eco_cell_3098", "eco_cell_3100", "eco_cell_3102", "eco_cell_3104", "eco_cell_3105", "eco_cell_3106", "eco_cell_3111", "eco_cell_3113", "eco_cell_3115", "eco_cell_3117", "eco_cell_3118", "eco_cell_3121", "eco_cell_3123", "eco_cell_3125", "eco_cell_3127", "eco_cell_3128", "eco_cell_3129", "eco_cell_3133", "eco_cell_3135", "eco_cell_3137", "eco_cell_3139", "eco_cell_3140", "eco_cell_3143", "eco_cell_3145", "eco_cell_3147", "eco_cell_3149", "eco_cell_3150", "eco_cell_3151", "eco_cell_3152", "eco_cell_3153", "eco_cell_3177", "eco_cell_3219", "eco_cell_509", "eco_cell_562", "eco_cell_563", "eco_cell_567", "eco_cell_568", "eco_cell_569", "eco_cell_570", "eco_cell_652", "eco_cell_661", "eco_cell_679", "eco_cell_680", "eco_cell_783", "eco_cell_784", "eco_cell_785", "eco_cell_844", "eco_cell_845", "eco_cell_846", "eco_cell_897", "eco_cell_909", "eco_cell_912", "fanout22392", "fanout23295", "fanout23355", "fanout23580", "fanout31524", "fanout36095", "fanout36437", "fanout36438", "fanout36439", "hold27459", "hold28574", "hold35805", "load_slew36074", "max_cap36100", "max_cap36444", "rebuffer10200", "rebuffer12499", "rebuffer12947", "rebuffer12950", "rebuffer14150", "rebuffer14269", "rebuffer14274", "rebuffer14565", "rebuffer15046", "rebuffer16542", "rebuffer16549", "rebuffer16567", "rebuffer16593", "rebuffer16671", "rebuffer16684", "rebuffer18383", "rebuffer1861", "rebuffer18840", "rebuffer26806", "rebuffer31394", "rebuffer36222", "rebuffer36239", "rebuffer36240", "rebuffer36243", "rebuffer36244", "rebuffer36247", "rebuffer36275", "rebuffer36291", "rebuffer36294", "rebuffer36314", "rebuffer36326", "rebuffer36329", "rebuffer36330", "rebuffer36339", "rebuffer36357", "rebuffer36358", "rebuffer36361", "rebuffer36362", "rebuffer36370", "rebuffer36376", "rebuffer36377", "rebuffer36380", "rebuffer36386", "rebuffer36387", "rebuffer36390", "rebuffer36391", "rebuffer36394", "rebuffer36395", "rebuffer36400", "rebuffer36401", "rebuffer36404", "rebuffer36405", "rebuffer36410", "rebuffer36411", "rebuffer36540", "rebuffer36544", "rebuffer36551", "rebuffer36552", "rebuffer36554", "rebuffer36555", "rebuffer36557", "rebuffer36558", "rebuffer4334", "rebuffer4346", "rebuffer4966", "refill_cell_1170", "refill_cell_1172", "refill_cell_1174", "refill_cell_1390", "refill_cell_1392", "refill_cell_1394", "refill_cell_1396", "refill_cell_1398", "refill_cell_1400", "refill_cell_1402", "refill_cell_1404", "refill_cell_1406", "refill_cell_1408", "refill_cell_1410", "refill_cell_1412", "refill_cell_1414", "refill_cell_1416", "refill_cell_1418", "refill_cell_1420", "refill_cell_1422", "refill_cell_1424", "refill_cell_1426", "refill_cell_1428", "refill_cell_1430", "refill_cell_1432", "refill_cell_1434", "refill_cell_1436", "refill_cell_1438", "refill_cell_1440", "refill_cell_1442", "refill_cell_1444", "refill_cell_1446", "refill_cell_1468", "refill_cell_1470", "refill_cell_1472", "refill_cell_1474", "refill_cell_1494", "refill_cell_1496", "refill_cell_1498", "refill_cell_2", "refill_cell_206", "refill_cell_208", "refill_cell_210", "refill_cell_370", "refill_cell_382", "refill_cell_384", "refill_cell_386", "refill_cell_4", "refill_cell_558", "refill_cell_560", "refill_cell_562", "refill_cell_6", "refill_cell_734", "refill_cell_736", "refill_cell_738", "refill_cell_908", "refill_cell_910", "refill_cell_912", "refill_cell_914", "refill_cell_916", "refill_cell_918", "refill_cell_920", "refill_cell_922", "refill_cell_924", "refill_cell_926", "refill_cell_928", "refill_cell_930", "refill_cell_932", "refill_cell_934", "refill_cell_936", "refill_cell_938", "refill_cell_940", "refill_cell_942", "refill_cell_944", "refill_cell_946", "refill_cell_948", "refill_cell_950", "refill_cell_952", "refill_cell_954", "refill_cell_956", "refill_cell_958", "refill_cell_960", "refill_cell_962", "refill_cell_964", "refill_cell_966", "refill_cell_968", "refill_cell_970", "refill_cell_972", "refill_cell_974", "refill_cell_976", "refill_cell_978", "refill_cell_980", "refill_cell_982", "refill_cell_984", "refill_cell_992", "refill_cell_994", "refill_cell_996", "remap25621", "remap26439", "u_config.surplus[32]$_DFFE_PP0P_", "u_ctx_gen[0].u_ctx.c4_floor_gap[16]$_DFF_PP0_", "u_ctx_gen[0].u_ctx.c4_limit_gap[16]$_DFF_PP0_", "u_ctx_gen[1].u_ctx.c4_floor_gap[16]$_DFF_PP0_", "u_ctx_gen[1].u_ctx.c4_limit_gap[16]$_DFF_PP0_", "u_ctx_gen[1].u_ctx.u_rpt_ram.u_collar.bist_write$_DFF_PP0_", "u_ctx_gen[1].u_ctx.u_rpt_ram.u_macro_21014", "u_ctx_gen[1].u_ctx.u_rpt_ram.u_macro_21082", "u_ctx_gen[2].u_ctx.c4_base[11]$_DFF_PP0_", "u_ctx_gen[2].u_ctx.c4_floor_gap[16]$_DFF_PP0_", "u_ctx_gen[2].u_ctx.c4_limit[14]$_DFF_PP0_", "u_ctx_gen[2].u_ctx.c4_limit_gap[16]$_DFF_PP0_", "u_ctx_gen[2].u_ctx.c4_share[2]$_DFF_PP0_", "u_ctx_gen[3].u_ctx.c4_floor_gap[16]$_DFF_PP0_", "u_ctx_gen[3].u_ctx.c4_limit_gap[16]$_DFF_PP0_", "u_ctx_gen[3].u_ctx.candidate[34]$_DFFE_PP0P_", "u_ctx_gen[3].u_ctx.min_grant_operand[15]$_DFF_PP0_", "u_ctx_gen[3].u_ctx.ring_request[4]$_DFF_PP0_", "u_ctx_gen[4].u_ctx.c4_floor_gap[16]$_DFF_PP0_", "u_ctx_gen[4].u_ctx.c4_limit_gap[16]$_DFF_PP0_", "u_ctx_gen[5].u_ctx.c4_floor_gap[16]$_DFF_PP0_", "u_ctx_gen[5].u_ctx.c4_limit_gap[16]$_DFF_PP0_", "u_ctx_gen[6].u_ctx.c4_floor_gap[16]$_DFF_PP0_", "u_ctx_gen[6].u_ctx.c4_limit_gap[16]$_DFF_PP0_", "u_overhead.buffer[1][3][21]$_DFFE_PP0P_", "u_overhead.filled[1][1]$_DFF_PP0_", "u_overhead.filled[1][2]$_DFF_PP0_", "u_overhead.filled[2][0]$_DFF_PP0_", "u_overhead.filled[2][1]$_DFF_PP0_", "u_overhead.head_credit[2][0]$_DFF_PP0_", "u_overhead.head_credit[2][1]$_DFF_PP0_", "u_overhead.lookup_candidate[1][17]$_DFFE_PP0P_", "u_overhead.lookup_candidate[1][34]$_DFFE_PP0P_", "u_overhead.lookup_candidate[1][35]$_DFFE_PP0P_", "u_overhead.lookup_tenant[1][0]$_DFFE_PP0P_", "u_overhead.lookup_tenant[1][1]$_DFFE_PP0P_", "u_overhead.lookup_tenant[1][2]$_DFFE_PP0P_", "u_overhead.lookup_valid[0]$_DFF_PP0_", "u_overhead.lookup_valid[1]$_DFF_PP0_", "u_overhead.refill_allowed$_DFFE_PP0P_", "u_overhead.refill_rejected[1]$_DFFE_PP0P_", "u_overhead.refill_rejected[2]$_DFFE_PP0P_", "u_overhead.refill_rejected[3]$_DFFE_PP0P_", "u_overhead.refill_rejected[5]$_DFFE_PP0P_", "u_overhead.refill_rejected[6]$_DFFE_PP0P_", "u_overhead.refill_run[3]$_DFFE_PP0P_", "u_overhead.refill_run[4]$_DFFE_PP0P_", "u_overhead.refill_run[5]$_DFFE_PP0P_", "u_overhead.refill_run[7]$_DFFE_PP0P_", "u_overhead.refill_wait[0]$_DFFE_PP0P_", "u_overhead.refill_wait[1]$_DFFE_PP0P_", "u_overhead.refill_wait[2]$_DFFE_PP0P_", "u_overhead.rotate_last[0]$_DFFE_PP0P_", "u_overhead.rotate_last[1]$_DFFE_PP0P_", "u_overhead.rotate_last[2]$_DFFE_PP0P_", "u_overhead.table_rdata[6]$_DFFE_PP0P_", "u_overhead.u_burst_ram.u_macro_21831", "u_overhead.u_burst_ram.u_macro_21832"]
reason = "start cells that drive nothing once the changed registers take their new cones, which the ECO removes, and any start cell that the ECO moves to make room for a new one"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# MACROS
# Each SRAM takes the kit's Liberty, as the 1.4 synthesis and ECO stage do.
# The flow platform's copies of the 256x64 and 512x64 views give the A_DOUT
# limit as 6.4e-14 in libraries whose unit is 1 pF, where the kit gives 0.064.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched by the layout flow"

# REGISTERS THAT THE RTL CHECK CANNOT PAIR
[[retimed]]
registers = ["u_overhead.*", "u_arbiter.*"]
reason = "the head queues load straight from the burst lookup's read stage, so the RTL names those registers after the overhead stage's head port (head, head_tenant) where synthesis keeps u_overhead.lookup_candidate and lookup_tenant; unpaired, together with the arbiter's queue arrays, they leave the arbiter's next states undecided in the check; the equivalence proof (and sign-off's equiv) shows the netlist equal to the RTL register by register"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_tap.mbist_start", "u_ring.core_ack", "u_ring.core_down", "u_ring.ring_ack", "u_ring.ring_down", "u_ring.u_request_fifo.read_gray", "u_ring.u_request_fifo.write_gray", "u_ring.u_response_fifo.read_gray", "u_ring.u_response_fifo.write_gray"]
reason = "BIST start and done, the crossing's down and acknowledge flags, and the Gray pointers of both FIFOs, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_reset_sync.release_stage"]
modes = ["func", "mbist"]
reason = "core reset, asserted and released through its two-flop synchronizer, so that the flops that drive SRAM inputs leave and enter reset just after a clk edge"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.release_stage"]
modes = ["func", "mbist"]
reason = "ring reset, asserted and released through its two-flop synchronizer, so that the flops that feed the request FIFO, which has no reset, enter and leave reset just after a ring_clk edge"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap_reset_sync.release_stage"]
modes = ["func", "mbist"]
reason = "TAP reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that the tester drives the resets directly"

[[crossing]]
scheme = "qualified"
from = ["u_ctx_gen[*].u_ctx.u_ctr_ram.u_collar.fail", "u_ctx_gen[*].u_ctx.u_rpt_ram.u_collar.fail", "u_map.u_map_ram_gen[*].u_map_ram.u_collar.fail", "u_overhead.u_burst_ram.u_collar.fail"]
to = ["u_tap.data_shift"]
reason = "BIST fail bits are held from done until the next start, and the TAP captures them only while its synchronized done is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_request_fifo.storage", "u_ring.u_response_fifo.storage"]
to = ["u_config.current", "u_config.table_request", "u_config.table_select", "u_ring.read_taken", "u_ring.holding"]
reason = "FIFO words, read only when the synchronized write pointer shows them written; the table request and select load from the request word in the same pop as the current request"

# POWER
# The six chip taps a rail on TopMetal2, each at the die edge: VDD on the
# north strap and on fingers through the south VSS strap, VSS on the south
# strap and on fingers through the north VDD strap.
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["TopMetal2", 485.0, 3.0], ["TopMetal2", 1445.0, 3.0], ["TopMetal2", 2405.0, 3.0], ["TopMetal2", 485.0, 1807.61], ["TopMetal2", 1445.0, 1807.61], ["TopMetal2", 2405.0, 1807.61]]
sources.VSS = [["TopMetal2", 425.0, 3.0], ["TopMetal2", 1385.0, 3.0], ["TopMetal2", 2345.0, 3.0], ["TopMetal2", 425.0, 1807.61], ["TopMetal2", 1385.0, 1807.61], ["TopMetal2", 2345.0, 1807.61]]

# COVERAGE
[[coverage.exclude]]
module = "kd_config_regs"
text = ["end else if (table_data_valid) begin"]
reason = "table read data returns two or three cycles after the table takes the request, never in the same cycle"

[[coverage.exclude]]
module = "kd_config_regs"
text = ["default: state <= STATE_IDLE;"]
reason = "no input leads to an unused state code"

[[coverage.exclude]]
module = "kd_mbist_collar"
text = ["end else if (check_read && mismatch) begin"]
reason = "fault-free SRAM models never return a word that differs from the one written"

[[coverage.exclude]]
module = "kd_mbist_ctrl"
text = ["end else if (draining) begin"]
reason = "the controller clock runs only during a run or on a start while scan_en is low, so the idle fall-through needs scan_en high"

# VIEWS OF RELEASE 1.4
[[rebuilt]]
committed = "views/1.4/kolyma_dba.lef"
built = "build/fix/views/kolyma_dba.lef"

[[rebuilt]]
committed = "views/1.4/kolyma_dba_*.lib"
built = "build/fix/views/kolyma_dba_*.lib"

# GOALS OF RELEASE 1.1
# The review's map at BURST_LIMIT 8 against the same map at 4.
[[goal]]
figure = "refill_map_cycles_ratio"
value = "bench_refill_map_cycles_limit8 / bench_refill_map_cycles_limit4"
max = 1.05

# GOALS OF RELEASE 1.3
# The review maps of burst_continuation at seven tenants: W1 and W2 may take
# at most 5% more cycles at the larger BURST_LIMIT, and each W4 map must open
# as many bursts as the same runs without idle indices. The map built for
# the waits' worst case must close below CYCLE_BUDGET.
[[goal]]
figure = "w1_cycles_ratio"
value = "bench_w1_cycles_limit16 / bench_w1_cycles_limit4"
max = 1.05

[[goal]]
figure = "w2_cycles_ratio"
value = "bench_w2_cycles_limit8 / bench_w2_cycles_limit4"
max = 1.05

[[goal]]
figure = "w4_idle_after5_bursts_ratio"
value = "bench_w4_bursts_idle_after5 / bench_w4_bursts_no_idle"
min = 1
max = 1

[[goal]]
figure = "w4_idle_after6_bursts_ratio"
value = "bench_w4_bursts_idle_after6 / bench_w4_bursts_no_idle"
min = 1
max = 1

[[goal]]
figure = "w4_idle_after7_bursts_ratio"
value = "bench_w4_bursts_idle_after7 / bench_w4_bursts_no_idle"
min = 1
max = 1

[[goal]]
figure = "w4_three_idle_after4_bursts_ratio"
value = "bench_w4_bursts_three_idle_after4 / bench_w4_bursts_no_idle"
min = 1
max = 1

[[goal]]
figure = "worst_wait_map_cycles"
value = "bench_worst_wait_map_cycles"
max = 3900

# GOALS OF RELEASE 1.4
# Runs of two to eight candidates of one ONU among busy tenants in
# burst_continuation: none may be split.
[[goal]]
figure = "busy_run_splits"
value = "bench_busy_run_splits"
max = 0
