746578f9a49b13aa6b5215a57bce1b6082f97f201d9386f545e3288ad688b935  build/lpm_top/final/lpm_top.def
87ddbf2393e43f4a2ab8d3354acc78fa4b659085a39611fe5deef4c6bf251cf9  build/lpm_top/final/lpm_top.v
