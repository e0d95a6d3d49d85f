00000004b
07830922b
07810e6af
07810a397
078104e93
078105c82
0781030d6
07810ced2
07d30b4bd
07d10252e
0781079f7
07810c79d
07810b2f3
07810d284
07d105203
07d10ced3
078103daf
078104c3f
07810198e
07810610c
07d100671
07d101126
0781083e4
07810e57d
078100703
078103da6
07d1075f5
07d10c69f
278104a73
2781051d4
27810960c
27810f89e
27d101bf4
27d10a6f6
27810e484
27810c405
278106e3a
27810a303
27d102bfa
27d109e7f
27810cb35
2781083e2
278104580
278106603
27ab0a294
27a903b63
27d108ab8
27d10ab72
27810d3ac
2781049da
27810ac61
278109ba9
27d1020d0
27d101c5e
278100c9d
2781069e0
278104a6c
2781035b6
27d10296b
27d107ef4
278107ad1
278100bb8
278109a47
278100d6d
27d10ef1c
27d10687e
2781020f6
278108c0c
2781031f3
278100267
27a9096bc
27a90eec0
27d103d6c
27d100d29
27810aa41
278106ace
