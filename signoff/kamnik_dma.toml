include = "signoff/kamnik_dma.limits.toml"
design = "designs/kamnik_dma.json"

[[mode]]
name = "func"
sdc = ["constraints/kamnik_dma_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kamnik_dma_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]
