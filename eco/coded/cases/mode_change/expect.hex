000000539
02c3060fc
02e303c40
02c10d52b
02e10c7d0
02830a92b
02c105a7a
02e108b27
02c10a29f
02810bf95
02c101550
02e10b4e5
0281056f0
02810ef5b
02c10189f
02e10852a
02c10dcdd
02c107e3b
028b05a21
028c40000
02d30a41d
02d10e41c
02d106018
02d10faca
02d460001
0283068c2
02810c560
0281060db
02804000b
02930a5d1
029105e3e
02948000f
02d30dc0f
02d105452
02d10f327
02d10478b
0283059c1
02c304ec7
02c100b36
02c04000e
02cec018b
02ab0212b
02a90d6f3
02a905c0c
02a90fcd9
02a860002
02b302422
02b1005fe
02b080004
02ab02cb8
02a901255
02a810001
02a30d6fa
02a103eb9
20030ca05
200102ac9
202302b56
20210096d
2043039ea
20410f14a
20630748c
206100ab9
20830b27c
208109a81
20a3084a3
20a1020d9
20c30f2eb
20c10a765
20e305199
20e10d959
21030833f
21010c21a
212309882
212109115
2143007cd
214109002
216307e4f
21610f725
218303c0c
21810a43b
21a30a87c
21a108c23
21c306628
21c10d457
21e308949
21e10ccc2
22030bf88
220104c89
22230756a
22210aaca
22430c10a
22410d613
22630a6fa
22610cc77
228101094
228109412
228100268
22a106540
22a1012ba
22a10c9ce
22c303bc6
22c103c1d
22e10c055
22e101bbe
22e10b79e
230305b28
230103f93
23230daa7
23210ae6f
23430f76c
234104997
23630e9cb
23610e129
23830bd69
23810f50b
23a301ff5
23a1008d1
23c30375b
23c10dea9
23e30bdb9
23e10a5a9
2403087b4
240105f57
242303ef8
242109567
244309941
24410a580
246304d89
24610a09c
24830f34d
24810fdf2
24a301669
24a10b709
24c30fdbe
24c1044c8
24e3073c8
24e106813
250301ca5
2501082e5
2523053b1
25210f7f9
254308965
25410f9ee
256307722
256102468
258303cc6
25810d01d
25a30d7f7
25a10f79b
25c3080ef
25c10a168
25e30957c
25e1033d4
26030e0c8
2601030ce
26230b3c7
26210e0e6
26430528f
264103a64
266306c04
266100885
26830332f
26810d433
26a308bc1
26a105160
26c30595c
26c106c5b
26e30d699
26e107f39
27030bf94
2701097a7
2723025ae
272101f02
274307acd
274106b4c
27630aa53
27610d3b2
278308a4e
278102cf5
27a304d82
27a100759
27c30271c
27c10a811
27e300eee
27e10fc78
2803006f4
2801026bd
282304779
28210eb08
284302442
284107431
2863041d9
286104c5c
288300370
288100f8b
28a300194
28a10a24f
28c30f987
28c10cc56
28e30497b
28e1044d3
29030c059
29010a0c2
29230a95a
292107183
294306d41
29410cf23
29630adfb
296107a3b
2983043e2
29810008e
29a30bf59
29a108644
29c30e3e5
29c10f5a4
29e3033f7
29e10e1d4
2a0309cea
2a0105ed2
2a23059d5
2a210d19b
2a4300a09
2a410c246
2a6303101
2a6106202
2a8305cce
2a810939a
2aa30acef
2aa10c798
2ac3026d1
2ac10f30b
2ae30436f
2ae108b23
2b0306b8b
2b010ea3f
2b230f2e3
2b210fde0
2b430404e
2b410887c
2b630cb30
2b6105c6d
2b830edfa
2b810e095
2ba30b565
2ba10b9d4
2bc30bebc
2bc10c12d
2be306517
2be10e16d
2c030d5e9
2c01012ed
2c2303d39
2c210d6ef
2c43020aa
2c410861c
2c630b6b0
2c610dd7f
2c8304574
2c810741b
2ca30b4f4
2ca103660
2cc305d85
2cc10763d
2ce309e9f
2ce1089fa
2d0301f95
2d0105fc0
2d230d77f
2d210d8be
2d4308594
2d4104791
2d63038e1
2d610a001
2d83052b0
2d81043f0
2da30d65a
2da1050ef
2dc306e1c
2dc109cd7
2de30c830
2de10cea9
2e0305042
2e010f74a
2e230b5c0
2e21009a2
2e430d067
2e410c9f6
2e6302bea
2e61011f3
2e8300e6c
2e81018fc
2ea302b43
2ea10d08b
2ec308642
2ec1080ed
2ee30eebc
2ee105259
2f0301fbf
2f010c796
2f230683c
2f21053c6
2f430ef0c
2f4104d26
2f630b3c8
2f61013df
2f830beb5
2f810b3ad
2fa30ab8a
2fa108762
2fc30f82d
2fc10aef4
2fe308d1c
2fe10ae87
300304e31
300108330
3023021c4
3021036f7
30430e656
304107742
30630b95d
3061067c0
308303918
308103a94
30a30bad5
30a1023d9
30c30d377
30c104cfe
30e30cbaf
30e104f7c
31030350d
3101034d1
31230f8dd
31210b6fc
31430b68a
31410ee45
31630a722
3161057e4
318301729
318106dfb
31a300376
31a100003
31c30b720
31c105a7f
31e30d060
31e10f346
32030aa7a
320103258
32230d8f6
322104823
32430d2bf
324108e26
32630df9f
32610d468
32830cca9
32810421e
32a30210a
32a10f15c
32c30252a
32c10fccf
32e303bad
32e109327
33030e216
330103d61
33230ba34
332106ca8
3343051aa
33410eb75
33630b585
336102a11
33830d20a
33810799d
33a306269
33a10c4cf
33c303c60
33c10d552
33e30fe0e
33e1074a6
30010463a
200104f6c
24010cb63
2c0106aac
280108389
302108bc3
20210215b
24210483b
2c21077d7
282103a0c
30610315d
206108f3c
2461023ae
2c610829e
28610255c
304106aa6
20410f98c
24410dc63
2c4108a31
284102548
30c102435
20c105bcd
24c10496b
2cc100764
28c109858
30e100ed5
20e104875
24e1084a1
2ce10a5a0
28e1070b1
30a1037b4
20a100cef
24a1052f7
2ca1058cd
28a10859d
308100959
20810d8f1
24810430d
2c810b3d2
28810df47
31810a583
218102db4
258102e76
2d8106b4a
298107a23
31a10f538
21a108694
25a1011c6
2da10326f
29a101df3
31e1098f6
21e101fca
25e10d451
2de102a8a
29e103f4c
31c10bc03
21c10445f
25c109b4e
2dc1037a9
29c109050
31410176b
214106d83
254106c30
2d410a6cc
294105f77
31610ce16
216103c53
25610fdbc
2d61033b3
29610c0cb
312103a65
21210b40c
252100d27
2d2104f31
292103753
3101084d8
21010ecc7
25010755d
2d010ff5e
29010b64e
330109eb7
23010c96e
270100735
2f010bb53
2b01023b7
3321096ac
232102d90
27210e54a
2f210b35e
2b210775a
33610cc49
23610c492
276105490
2f610b9b5
2b610f74b
334108f7e
23410226d
27410df31
2f410ba15
2b4107504
33c10f333
23c1073c3
27c105054
2fc107199
2bc10f958
33e10ce7c
23e10e3b2
27e101890
2fe106465
2be10e1ce
33a10e064
23a10c2c9
27a10af2a
2fa10e5c9
2ba108229
33810f7cc
23810dc96
2781071a2
2f810453c
2b810b6be
32810f280
22810aa01
228080050
268107527
2e8108a44
2a8101555
32a1041cb
22a10197c
26a103b64
2ea10fcf7
2aa10be07
32e105330
22e10d555
26e10e7ae
2ee107140
2ae10ad0f
32c1071ee
22c10446f
26c10711a
2ec108886
2ac10d7fc
32410eba5
22410c9b5
26410c3e1
2e4101072
2a4103d4b
326108bb7
22610eb31
266108919
2e610fa21
2a610091a
32210bcfe
22210fbf9
262104fe1
2e210bfd8
2a210e5b0
320109bc4
220102635
26010768e
2e0103151
2a010a9a6
2a0a30006
2e0a30002
260a30007
220a30002
320a30003
2a2a30007
2e2a30000
262a30003
222a30002
322a30004
2a6a30002
2e6a30002
266a30000
226a30002
326a30004
2a4a30007
2e4a30003
264a30006
224a30006
324a30001
2aca30000
2eca30007
26ca30002
22ca30004
32ca30002
2aea30007
2eea30005
26ea30002
22ea30000
32ea30006
2aaa30003
2eaa30003
26aa30007
22aa30000
32aa30005
2a8a30001
2e8a30002
268a30000
228a30001
328a30007
2b8a30001
2f8a30000
278a30007
238a30001
338a30006
2baa30003
2faa30006
27aa30006
23aa30003
33aa30002
2bea30005
2fea30002
27ea30004
23ea30007
33ea30000
2bca30007
2fca30001
27ca30007
23ca30003
33ca30003
2b4a30006
2f4a30007
274a30003
234a30001
334a30007
2b6a30001
2f6a30002
276a30004
236a30005
336a30004
2b2a30000
2f2a30000
272a30000
232a30006
332a30003
2b0a30006
2f0a30005
270a30006
230a30007
330a30004
290a30001
2d0a30004
250a30006
210a30006
310a30003
292a30001
2d2a30006
252a30001
212a30003
312a30002
296a30007
2d6a30007
256a30001
216a30003
316a30002
294a30002
2d4a30003
254a30000
214a30007
314a30001
29ca30002
2dca30003
25ca30004
21ca30004
31ca30004
29ea30000
2dea30006
25ea30005
21ea30000
31ea30006
29aa30006
2daa30003
25aa30002
21aa30004
31aa30006
298a30003
2d8a30005
258a30003
218a30006
318a30005
288a30001
2c8a30001
248a30005
208a30005
308a30002
28aa30007
2caa30002
24aa30003
20aa30003
30aa30001
28ea30003
2cea30002
24ea30001
20ea30002
30ea30005
28ca30001
2cca30001
24ca30003
20ca30006
30ca30004
284a30001
2c4a30004
244a30000
204a30007
304a30007
286a30000
2c6a30006
246a30001
206a30007
306a30001
282a30000
2c2a30003
242a30002
202a30000
302a30002
280a30000
2c0a30007
240a30006
200a30002
300a30000
2a0280064
2e0280046
260280093
2202800a9
3202800fa
2a22800ea
2e2280024
2622800b6
2222800a7
3222800b2
2a6280044
2e6280074
26628009e
22628002d
32628000c
2a428004c
2e428006c
2642800a6
2242800d2
324280067
2ac2800a3
2ec280042
26c280010
22c28006c
32c2800db
2ae2800bd
2ee280084
26e2800a5
22e2800c1
32e2800e8
2aa28006c
2ea280013
26a28009c
22a28002c
32a28009a
2a82800e5
2e82800d2
2682800d3
228280017
32828002c
2b82800aa
2f828004d
2782800c1
2382800f7
3382800bf
2ba2800de
2fa28000e
27a28009c
23a28000f
33a280097
2be2800da
2fe28003c
27e2800c5
23e2800f6
33e28000d
2bc280029
2fc2800d9
27c28009e
23c280045
33c28007b
2b428006e
2f428004b
27428005f
2342800cd
334280092
2b6280083
2f62800f4
27628001d
23628007f
336280056
2b2280038
2f22800ea
2722800da
23228006d
33228001a
2b02800a4
2f028009c
2702800dc
230280081
3302800b0
290280041
2d02800b9
25028006f
21028004c
3102800bd
2922800b1
2d22800c5
2522800d3
21228003b
312280026
2962800cc
2d628006b
25628000c
216280094
31628001c
2942800d3
2d4280032
254280062
2142800b0
314280068
29c280088
2dc2800d2
25c2800a1
21c280006
31c28004e
29e280072
2de28008b
25e2800a5
21e280050
31e2800fb
29a280036
2da2800b2
25a28005e
21a280010
31a2800ad
298280083
2d828005f
258280006
218280050
3182800f0
2882800ea
2c8280047
248280053
2082800f7
3082800be
28a280089
2ca280053
24a280058
20a280079
30a2800a3
28e28004b
2ce2800da
24e2800e3
20e2800ab
30e28003b
28c280084
2cc280044
24c280056
20c280008
30c28008e
284280098
2c42800e5
2442800b8
204280008
3042800f2
286280090
2c6280051
24628008b
20628004e
306280039
282280022
2c22800f9
2422800f7
2022800b9
302280093
280280005
2c0280097
2402800b2
20028002f
300280009
301640000
201640000
241640000
2c1640000
281640000
303640000
203640000
243640000
2c3640000
283640001
307640000
207640000
247640000
2c7640001
287640001
305640000
205640001
245640000
2c5640000
285640001
30d640001
20d640000
24d640000
2cd640001
28d640000
30f640000
20f640000
24f640001
2cf640001
28f640001
30b640000
20b640000
24b640001
2cb640001
28b640000
309640001
209640000
249640001
2c9640000
289640000
319640001
219640001
259640000
2d9640001
299640000
31b640000
21b640000
25b640001
2db640000
29b640000
31f640001
21f640001
25f640001
2df640001
29f640000
31d640001
21d640000
25d640000
2dd640001
29d640001
315640001
215640001
255640001
2d5640000
295640001
317640001
217640000
257640001
2d7640001
297640000
313640001
213640000
253640001
2d3640000
293640000
311640000
211640001
251640001
2d1640000
291640000
331640000
231640001
271640000
2f1640000
2b1640000
333640000
233640000
273640001
2f3640000
2b3640001
337640000
237640000
277640001
2f7640000
2b7640000
335640001
235640001
275640001
2f5640000
2b5640001
33d640000
23d640000
27d640001
2fd640000
2bd640000
33f640001
23f640001
27f640001
2ff640001
2bf640000
33b640000
23b640000
27b640000
2fb640000
2bb640000
339640001
239640000
279640001
2f9640001
2b9640000
329640001
229640001
269640000
2e9640000
2a9640001
32b640000
22b640001
26b640000
2eb640000
2ab640000
32f640001
22f640001
26f640000
2ef640000
2af640000
32d640000
22d640000
26d640000
2ed640000
2ad640000
325640000
225640000
265640000
2e5640000
2a5640000
327640000
227640000
267640001
2e7640000
2a7640001
323640000
223640000
263640001
2e3640000
2a3640001
321640000
221640001
261640001
2e1640000
2a1640001
301680018
201680001
241680004
2c168000c
281680003
303680012
203680005
243680015
2c3680018
28368001b
307680000
207680011
247680003
2c7680002
287680011
305680003
205680001
245680008
2c5680018
285680004
30d680003
20d680018
24d68000d
2cd680016
28d68001d
30f680001
20f680011
24f68000f
2cf680016
28f68001e
30b680008
20b680001
24b680010
2cb680009
28b680019
30968000d
20968000d
249680009
2c968000b
289680003
319680019
21968000d
259680014
2d968000d
299680001
31b680001
21b680003
25b680001
2db680011
29b68001b
31f680003
21f680015
25f680013
2df68000b
29f680004
31d680013
21d680004
25d680014
2dd680006
29d680010
31568000f
215680008
255680007
2d5680019
295680011
31768001c
217680007
257680001
2d7680004
297680011
31368000f
213680019
253680009
2d3680018
293680000
31168000b
21168000e
25168001b
2d168001e
29168000c
33168001e
231680017
271680017
2f1680004
2b1680003
33368000f
233680018
273680011
2f368000b
2b3680019
337680016
237680003
277680007
2f7680000
2b7680006
335680014
235680001
275680014
2f568000c
2b5680005
33d680013
23d680001
27d68000b
2fd680001
2bd680002
33f68000a
23f680000
27f68000b
2ff680002
2bf68001f
33b68000a
23b680003
27b68001c
2fb680003
2bb680003
33968000b
239680005
27968000c
2f9680001
2b968000f
32968001e
22968000a
26968000c
2e9680018
2a968001b
32b68001c
22b68001b
26b68000c
2eb68000b
2ab68000f
32f680005
22f680003
26f680002
2ef68001c
2af680001
32d680019
22d68000d
26d68001a
2ed68001b
2ad680006
325680014
225680010
26568000f
2e5680004
2a568000f
327680010
227680004
267680014
2e7680016
2a768001d
323680004
22368001f
263680016
2e368000b
2a368000e
321680018
221680000
26168001a
2e1680011
2a1680009
300e00000
200e00000
240e00000
2c0e00000
280e00000
302e00000
202e00000
242e00000
2c2e00000
282e00000
306e00000
206e00000
246e00000
2c6e00000
286e00000
304e00000
204e00000
244e00000
2c4e00000
284e00000
30ce00000
20ce00000
24ce00000
2cce00000
28ce00000
30ee00000
20ee00000
24ee00000
2cee00000
28ee00000
30ae00000
20ae00000
24ae00000
2cae00000
28ae00000
308e00000
208e00000
248e00000
2c8e00000
288e00000
318e00000
218e00000
258e00000
2d8e00000
298e00000
31ae00000
21ae00000
25ae00000
2dae00000
29ae00000
31ee00000
21ee00000
25ee00000
2dee00000
29ee00000
31ce00000
21ce00000
25ce00000
2dce00000
29ce00000
314e00000
214e00000
254e00000
2d4e00000
294e00000
316e00000
216e00000
256e00000
2d6e00000
296e00000
312e00000
212e00000
252e00000
2d2e00000
292e00000
310e00000
210e00000
250e00000
2d0e00000
290e00000
330e00000
230e00000
270e00000
2f0e00000
2b0e00000
332e00000
232e00000
272e00000
2f2e00000
2b2e00000
336e00000
236e00000
276e00000
2f6e00000
2b6e00000
334e00000
234e00000
274e00000
2f4e00000
2b4e00000
33ce00000
23ce00000
27ce00000
2fce00000
2bce00000
33ee00000
23ee00000
27ee00000
2fee00000
2bee00000
33ae00000
23ae00000
27ae00000
2fae00000
2bae00000
338e00000
238e00000
278e00000
2f8e00000
2b8e00000
328e00000
228e00000
268e00000
2e8e00000
2a8e00000
32ae00000
22ae00000
26ae00000
2eae00000
2aae00000
32ee00000
22ee00000
26ee00000
2eee00000
2aee00000
32ce00000
22ce00000
26ce00000
2ece00000
2ace00000
324e00000
224e00000
264e00000
2e4e00000
2a4e00000
326e00000
226e00000
266e00000
2e6e00000
2a6e00000
322e00000
222e00000
262e00000
2e2e00000
2a2e00000
320e00000
220e00000
260e00000
2e0e00000
2a0e00000
