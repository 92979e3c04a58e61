s#^slice_run = "build/signoff\*/kve_slice_1ghz"$#slice_run = "build/signoff*/kve_slice"#
