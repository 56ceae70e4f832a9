include = "signoff/millpond_shr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/9_route.def"
gds = "build/flow/final.gds"

# Supply bumps
# Each rail has a bump every 50 um, on the rows y = 28, 78 and 128 um, VDD at x = 15 + 50k and VSS at
# x = 40 + 50k. A bump is a 16 um pad tied to the two M9 straps of its net that it covers (5 um either
# side of its centre), so each line feeds one strap over the 16 um of the pad, a point every 1.6 um.
[power]
sources.VDD = [
    ["M9", 10.0, 20.8], ["M9", 10.0, 22.4], ["M9", 10.0, 24.0], ["M9", 10.0, 25.6], ["M9", 10.0, 27.2], ["M9", 10.0, 28.8], ["M9", 10.0, 30.4], ["M9", 10.0, 32.0], ["M9", 10.0, 33.6], ["M9", 10.0, 35.2],
    ["M9", 20.0, 20.8], ["M9", 20.0, 22.4], ["M9", 20.0, 24.0], ["M9", 20.0, 25.6], ["M9", 20.0, 27.2], ["M9", 20.0, 28.8], ["M9", 20.0, 30.4], ["M9", 20.0, 32.0], ["M9", 20.0, 33.6], ["M9", 20.0, 35.2],
    ["M9", 60.0, 20.8], ["M9", 60.0, 22.4], ["M9", 60.0, 24.0], ["M9", 60.0, 25.6], ["M9", 60.0, 27.2], ["M9", 60.0, 28.8], ["M9", 60.0, 30.4], ["M9", 60.0, 32.0], ["M9", 60.0, 33.6], ["M9", 60.0, 35.2],
    ["M9", 70.0, 20.8], ["M9", 70.0, 22.4], ["M9", 70.0, 24.0], ["M9", 70.0, 25.6], ["M9", 70.0, 27.2], ["M9", 70.0, 28.8], ["M9", 70.0, 30.4], ["M9", 70.0, 32.0], ["M9", 70.0, 33.6], ["M9", 70.0, 35.2],
    ["M9", 110.0, 20.8], ["M9", 110.0, 22.4], ["M9", 110.0, 24.0], ["M9", 110.0, 25.6], ["M9", 110.0, 27.2], ["M9", 110.0, 28.8], ["M9", 110.0, 30.4], ["M9", 110.0, 32.0], ["M9", 110.0, 33.6], ["M9", 110.0, 35.2],
    ["M9", 120.0, 20.8], ["M9", 120.0, 22.4], ["M9", 120.0, 24.0], ["M9", 120.0, 25.6], ["M9", 120.0, 27.2], ["M9", 120.0, 28.8], ["M9", 120.0, 30.4], ["M9", 120.0, 32.0], ["M9", 120.0, 33.6], ["M9", 120.0, 35.2],
    ["M9", 160.0, 20.8], ["M9", 160.0, 22.4], ["M9", 160.0, 24.0], ["M9", 160.0, 25.6], ["M9", 160.0, 27.2], ["M9", 160.0, 28.8], ["M9", 160.0, 30.4], ["M9", 160.0, 32.0], ["M9", 160.0, 33.6], ["M9", 160.0, 35.2],
    ["M9", 170.0, 20.8], ["M9", 170.0, 22.4], ["M9", 170.0, 24.0], ["M9", 170.0, 25.6], ["M9", 170.0, 27.2], ["M9", 170.0, 28.8], ["M9", 170.0, 30.4], ["M9", 170.0, 32.0], ["M9", 170.0, 33.6], ["M9", 170.0, 35.2],
    ["M9", 210.0, 20.8], ["M9", 210.0, 22.4], ["M9", 210.0, 24.0], ["M9", 210.0, 25.6], ["M9", 210.0, 27.2], ["M9", 210.0, 28.8], ["M9", 210.0, 30.4], ["M9", 210.0, 32.0], ["M9", 210.0, 33.6], ["M9", 210.0, 35.2],
    ["M9", 220.0, 20.8], ["M9", 220.0, 22.4], ["M9", 220.0, 24.0], ["M9", 220.0, 25.6], ["M9", 220.0, 27.2], ["M9", 220.0, 28.8], ["M9", 220.0, 30.4], ["M9", 220.0, 32.0], ["M9", 220.0, 33.6], ["M9", 220.0, 35.2],
    ["M9", 260.0, 20.8], ["M9", 260.0, 22.4], ["M9", 260.0, 24.0], ["M9", 260.0, 25.6], ["M9", 260.0, 27.2], ["M9", 260.0, 28.8], ["M9", 260.0, 30.4], ["M9", 260.0, 32.0], ["M9", 260.0, 33.6], ["M9", 260.0, 35.2],
    ["M9", 270.0, 20.8], ["M9", 270.0, 22.4], ["M9", 270.0, 24.0], ["M9", 270.0, 25.6], ["M9", 270.0, 27.2], ["M9", 270.0, 28.8], ["M9", 270.0, 30.4], ["M9", 270.0, 32.0], ["M9", 270.0, 33.6], ["M9", 270.0, 35.2],
    ["M9", 310.0, 20.8], ["M9", 310.0, 22.4], ["M9", 310.0, 24.0], ["M9", 310.0, 25.6], ["M9", 310.0, 27.2], ["M9", 310.0, 28.8], ["M9", 310.0, 30.4], ["M9", 310.0, 32.0], ["M9", 310.0, 33.6], ["M9", 310.0, 35.2],
    ["M9", 320.0, 20.8], ["M9", 320.0, 22.4], ["M9", 320.0, 24.0], ["M9", 320.0, 25.6], ["M9", 320.0, 27.2], ["M9", 320.0, 28.8], ["M9", 320.0, 30.4], ["M9", 320.0, 32.0], ["M9", 320.0, 33.6], ["M9", 320.0, 35.2],
    ["M9", 360.0, 20.8], ["M9", 360.0, 22.4], ["M9", 360.0, 24.0], ["M9", 360.0, 25.6], ["M9", 360.0, 27.2], ["M9", 360.0, 28.8], ["M9", 360.0, 30.4], ["M9", 360.0, 32.0], ["M9", 360.0, 33.6], ["M9", 360.0, 35.2],
    ["M9", 370.0, 20.8], ["M9", 370.0, 22.4], ["M9", 370.0, 24.0], ["M9", 370.0, 25.6], ["M9", 370.0, 27.2], ["M9", 370.0, 28.8], ["M9", 370.0, 30.4], ["M9", 370.0, 32.0], ["M9", 370.0, 33.6], ["M9", 370.0, 35.2],
    ["M9", 10.0, 70.8], ["M9", 10.0, 72.4], ["M9", 10.0, 74.0], ["M9", 10.0, 75.6], ["M9", 10.0, 77.2], ["M9", 10.0, 78.8], ["M9", 10.0, 80.4], ["M9", 10.0, 82.0], ["M9", 10.0, 83.6], ["M9", 10.0, 85.2],
    ["M9", 20.0, 70.8], ["M9", 20.0, 72.4], ["M9", 20.0, 74.0], ["M9", 20.0, 75.6], ["M9", 20.0, 77.2], ["M9", 20.0, 78.8], ["M9", 20.0, 80.4], ["M9", 20.0, 82.0], ["M9", 20.0, 83.6], ["M9", 20.0, 85.2],
    ["M9", 60.0, 70.8], ["M9", 60.0, 72.4], ["M9", 60.0, 74.0], ["M9", 60.0, 75.6], ["M9", 60.0, 77.2], ["M9", 60.0, 78.8], ["M9", 60.0, 80.4], ["M9", 60.0, 82.0], ["M9", 60.0, 83.6], ["M9", 60.0, 85.2],
    ["M9", 70.0, 70.8], ["M9", 70.0, 72.4], ["M9", 70.0, 74.0], ["M9", 70.0, 75.6], ["M9", 70.0, 77.2], ["M9", 70.0, 78.8], ["M9", 70.0, 80.4], ["M9", 70.0, 82.0], ["M9", 70.0, 83.6], ["M9", 70.0, 85.2],
    ["M9", 110.0, 70.8], ["M9", 110.0, 72.4], ["M9", 110.0, 74.0], ["M9", 110.0, 75.6], ["M9", 110.0, 77.2], ["M9", 110.0, 78.8], ["M9", 110.0, 80.4], ["M9", 110.0, 82.0], ["M9", 110.0, 83.6], ["M9", 110.0, 85.2],
    ["M9", 120.0, 70.8], ["M9", 120.0, 72.4], ["M9", 120.0, 74.0], ["M9", 120.0, 75.6], ["M9", 120.0, 77.2], ["M9", 120.0, 78.8], ["M9", 120.0, 80.4], ["M9", 120.0, 82.0], ["M9", 120.0, 83.6], ["M9", 120.0, 85.2],
    ["M9", 160.0, 70.8], ["M9", 160.0, 72.4], ["M9", 160.0, 74.0], ["M9", 160.0, 75.6], ["M9", 160.0, 77.2], ["M9", 160.0, 78.8], ["M9", 160.0, 80.4], ["M9", 160.0, 82.0], ["M9", 160.0, 83.6], ["M9", 160.0, 85.2],
    ["M9", 170.0, 70.8], ["M9", 170.0, 72.4], ["M9", 170.0, 74.0], ["M9", 170.0, 75.6], ["M9", 170.0, 77.2], ["M9", 170.0, 78.8], ["M9", 170.0, 80.4], ["M9", 170.0, 82.0], ["M9", 170.0, 83.6], ["M9", 170.0, 85.2],
    ["M9", 210.0, 70.8], ["M9", 210.0, 72.4], ["M9", 210.0, 74.0], ["M9", 210.0, 75.6], ["M9", 210.0, 77.2], ["M9", 210.0, 78.8], ["M9", 210.0, 80.4], ["M9", 210.0, 82.0], ["M9", 210.0, 83.6], ["M9", 210.0, 85.2],
    ["M9", 220.0, 70.8], ["M9", 220.0, 72.4], ["M9", 220.0, 74.0], ["M9", 220.0, 75.6], ["M9", 220.0, 77.2], ["M9", 220.0, 78.8], ["M9", 220.0, 80.4], ["M9", 220.0, 82.0], ["M9", 220.0, 83.6], ["M9", 220.0, 85.2],
    ["M9", 260.0, 70.8], ["M9", 260.0, 72.4], ["M9", 260.0, 74.0], ["M9", 260.0, 75.6], ["M9", 260.0, 77.2], ["M9", 260.0, 78.8], ["M9", 260.0, 80.4], ["M9", 260.0, 82.0], ["M9", 260.0, 83.6], ["M9", 260.0, 85.2],
    ["M9", 270.0, 70.8], ["M9", 270.0, 72.4], ["M9", 270.0, 74.0], ["M9", 270.0, 75.6], ["M9", 270.0, 77.2], ["M9", 270.0, 78.8], ["M9", 270.0, 80.4], ["M9", 270.0, 82.0], ["M9", 270.0, 83.6], ["M9", 270.0, 85.2],
    ["M9", 310.0, 70.8], ["M9", 310.0, 72.4], ["M9", 310.0, 74.0], ["M9", 310.0, 75.6], ["M9", 310.0, 77.2], ["M9", 310.0, 78.8], ["M9", 310.0, 80.4], ["M9", 310.0, 82.0], ["M9", 310.0, 83.6], ["M9", 310.0, 85.2],
    ["M9", 320.0, 70.8], ["M9", 320.0, 72.4], ["M9", 320.0, 74.0], ["M9", 320.0, 75.6], ["M9", 320.0, 77.2], ["M9", 320.0, 78.8], ["M9", 320.0, 80.4], ["M9", 320.0, 82.0], ["M9", 320.0, 83.6], ["M9", 320.0, 85.2],
    ["M9", 360.0, 70.8], ["M9", 360.0, 72.4], ["M9", 360.0, 74.0], ["M9", 360.0, 75.6], ["M9", 360.0, 77.2], ["M9", 360.0, 78.8], ["M9", 360.0, 80.4], ["M9", 360.0, 82.0], ["M9", 360.0, 83.6], ["M9", 360.0, 85.2],
    ["M9", 370.0, 70.8], ["M9", 370.0, 72.4], ["M9", 370.0, 74.0], ["M9", 370.0, 75.6], ["M9", 370.0, 77.2], ["M9", 370.0, 78.8], ["M9", 370.0, 80.4], ["M9", 370.0, 82.0], ["M9", 370.0, 83.6], ["M9", 370.0, 85.2],
    ["M9", 10.0, 120.8], ["M9", 10.0, 122.4], ["M9", 10.0, 124.0], ["M9", 10.0, 125.6], ["M9", 10.0, 127.2], ["M9", 10.0, 128.8], ["M9", 10.0, 130.4], ["M9", 10.0, 132.0], ["M9", 10.0, 133.6], ["M9", 10.0, 135.2],
    ["M9", 20.0, 120.8], ["M9", 20.0, 122.4], ["M9", 20.0, 124.0], ["M9", 20.0, 125.6], ["M9", 20.0, 127.2], ["M9", 20.0, 128.8], ["M9", 20.0, 130.4], ["M9", 20.0, 132.0], ["M9", 20.0, 133.6], ["M9", 20.0, 135.2],
    ["M9", 60.0, 120.8], ["M9", 60.0, 122.4], ["M9", 60.0, 124.0], ["M9", 60.0, 125.6], ["M9", 60.0, 127.2], ["M9", 60.0, 128.8], ["M9", 60.0, 130.4], ["M9", 60.0, 132.0], ["M9", 60.0, 133.6], ["M9", 60.0, 135.2],
    ["M9", 70.0, 120.8], ["M9", 70.0, 122.4], ["M9", 70.0, 124.0], ["M9", 70.0, 125.6], ["M9", 70.0, 127.2], ["M9", 70.0, 128.8], ["M9", 70.0, 130.4], ["M9", 70.0, 132.0], ["M9", 70.0, 133.6], ["M9", 70.0, 135.2],
    ["M9", 110.0, 120.8], ["M9", 110.0, 122.4], ["M9", 110.0, 124.0], ["M9", 110.0, 125.6], ["M9", 110.0, 127.2], ["M9", 110.0, 128.8], ["M9", 110.0, 130.4], ["M9", 110.0, 132.0], ["M9", 110.0, 133.6], ["M9", 110.0, 135.2],
    ["M9", 120.0, 120.8], ["M9", 120.0, 122.4], ["M9", 120.0, 124.0], ["M9", 120.0, 125.6], ["M9", 120.0, 127.2], ["M9", 120.0, 128.8], ["M9", 120.0, 130.4], ["M9", 120.0, 132.0], ["M9", 120.0, 133.6], ["M9", 120.0, 135.2],
    ["M9", 160.0, 120.8], ["M9", 160.0, 122.4], ["M9", 160.0, 124.0], ["M9", 160.0, 125.6], ["M9", 160.0, 127.2], ["M9", 160.0, 128.8], ["M9", 160.0, 130.4], ["M9", 160.0, 132.0], ["M9", 160.0, 133.6], ["M9", 160.0, 135.2],
    ["M9", 170.0, 120.8], ["M9", 170.0, 122.4], ["M9", 170.0, 124.0], ["M9", 170.0, 125.6], ["M9", 170.0, 127.2], ["M9", 170.0, 128.8], ["M9", 170.0, 130.4], ["M9", 170.0, 132.0], ["M9", 170.0, 133.6], ["M9", 170.0, 135.2],
    ["M9", 210.0, 120.8], ["M9", 210.0, 122.4], ["M9", 210.0, 124.0], ["M9", 210.0, 125.6], ["M9", 210.0, 127.2], ["M9", 210.0, 128.8], ["M9", 210.0, 130.4], ["M9", 210.0, 132.0], ["M9", 210.0, 133.6], ["M9", 210.0, 135.2],
    ["M9", 220.0, 120.8], ["M9", 220.0, 122.4], ["M9", 220.0, 124.0], ["M9", 220.0, 125.6], ["M9", 220.0, 127.2], ["M9", 220.0, 128.8], ["M9", 220.0, 130.4], ["M9", 220.0, 132.0], ["M9", 220.0, 133.6], ["M9", 220.0, 135.2],
    ["M9", 260.0, 120.8], ["M9", 260.0, 122.4], ["M9", 260.0, 124.0], ["M9", 260.0, 125.6], ["M9", 260.0, 127.2], ["M9", 260.0, 128.8], ["M9", 260.0, 130.4], ["M9", 260.0, 132.0], ["M9", 260.0, 133.6], ["M9", 260.0, 135.2],
    ["M9", 270.0, 120.8], ["M9", 270.0, 122.4], ["M9", 270.0, 124.0], ["M9", 270.0, 125.6], ["M9", 270.0, 127.2], ["M9", 270.0, 128.8], ["M9", 270.0, 130.4], ["M9", 270.0, 132.0], ["M9", 270.0, 133.6], ["M9", 270.0, 135.2],
    ["M9", 310.0, 120.8], ["M9", 310.0, 122.4], ["M9", 310.0, 124.0], ["M9", 310.0, 125.6], ["M9", 310.0, 127.2], ["M9", 310.0, 128.8], ["M9", 310.0, 130.4], ["M9", 310.0, 132.0], ["M9", 310.0, 133.6], ["M9", 310.0, 135.2],
    ["M9", 320.0, 120.8], ["M9", 320.0, 122.4], ["M9", 320.0, 124.0], ["M9", 320.0, 125.6], ["M9", 320.0, 127.2], ["M9", 320.0, 128.8], ["M9", 320.0, 130.4], ["M9", 320.0, 132.0], ["M9", 320.0, 133.6], ["M9", 320.0, 135.2],
    ["M9", 360.0, 120.8], ["M9", 360.0, 122.4], ["M9", 360.0, 124.0], ["M9", 360.0, 125.6], ["M9", 360.0, 127.2], ["M9", 360.0, 128.8], ["M9", 360.0, 130.4], ["M9", 360.0, 132.0], ["M9", 360.0, 133.6], ["M9", 360.0, 135.2],
    ["M9", 370.0, 120.8], ["M9", 370.0, 122.4], ["M9", 370.0, 124.0], ["M9", 370.0, 125.6], ["M9", 370.0, 127.2], ["M9", 370.0, 128.8], ["M9", 370.0, 130.4], ["M9", 370.0, 132.0], ["M9", 370.0, 133.6], ["M9", 370.0, 135.2],
]
sources.VSS = [
    ["M9", 35.0, 20.8], ["M9", 35.0, 22.4], ["M9", 35.0, 24.0], ["M9", 35.0, 25.6], ["M9", 35.0, 27.2], ["M9", 35.0, 28.8], ["M9", 35.0, 30.4], ["M9", 35.0, 32.0], ["M9", 35.0, 33.6], ["M9", 35.0, 35.2],
    ["M9", 45.0, 20.8], ["M9", 45.0, 22.4], ["M9", 45.0, 24.0], ["M9", 45.0, 25.6], ["M9", 45.0, 27.2], ["M9", 45.0, 28.8], ["M9", 45.0, 30.4], ["M9", 45.0, 32.0], ["M9", 45.0, 33.6], ["M9", 45.0, 35.2],
    ["M9", 85.0, 20.8], ["M9", 85.0, 22.4], ["M9", 85.0, 24.0], ["M9", 85.0, 25.6], ["M9", 85.0, 27.2], ["M9", 85.0, 28.8], ["M9", 85.0, 30.4], ["M9", 85.0, 32.0], ["M9", 85.0, 33.6], ["M9", 85.0, 35.2],
    ["M9", 95.0, 20.8], ["M9", 95.0, 22.4], ["M9", 95.0, 24.0], ["M9", 95.0, 25.6], ["M9", 95.0, 27.2], ["M9", 95.0, 28.8], ["M9", 95.0, 30.4], ["M9", 95.0, 32.0], ["M9", 95.0, 33.6], ["M9", 95.0, 35.2],
    ["M9", 135.0, 20.8], ["M9", 135.0, 22.4], ["M9", 135.0, 24.0], ["M9", 135.0, 25.6], ["M9", 135.0, 27.2], ["M9", 135.0, 28.8], ["M9", 135.0, 30.4], ["M9", 135.0, 32.0], ["M9", 135.0, 33.6], ["M9", 135.0, 35.2],
    ["M9", 145.0, 20.8], ["M9", 145.0, 22.4], ["M9", 145.0, 24.0], ["M9", 145.0, 25.6], ["M9", 145.0, 27.2], ["M9", 145.0, 28.8], ["M9", 145.0, 30.4], ["M9", 145.0, 32.0], ["M9", 145.0, 33.6], ["M9", 145.0, 35.2],
    ["M9", 185.0, 20.8], ["M9", 185.0, 22.4], ["M9", 185.0, 24.0], ["M9", 185.0, 25.6], ["M9", 185.0, 27.2], ["M9", 185.0, 28.8], ["M9", 185.0, 30.4], ["M9", 185.0, 32.0], ["M9", 185.0, 33.6], ["M9", 185.0, 35.2],
    ["M9", 195.0, 20.8], ["M9", 195.0, 22.4], ["M9", 195.0, 24.0], ["M9", 195.0, 25.6], ["M9", 195.0, 27.2], ["M9", 195.0, 28.8], ["M9", 195.0, 30.4], ["M9", 195.0, 32.0], ["M9", 195.0, 33.6], ["M9", 195.0, 35.2],
    ["M9", 235.0, 20.8], ["M9", 235.0, 22.4], ["M9", 235.0, 24.0], ["M9", 235.0, 25.6], ["M9", 235.0, 27.2], ["M9", 235.0, 28.8], ["M9", 235.0, 30.4], ["M9", 235.0, 32.0], ["M9", 235.0, 33.6], ["M9", 235.0, 35.2],
    ["M9", 245.0, 20.8], ["M9", 245.0, 22.4], ["M9", 245.0, 24.0], ["M9", 245.0, 25.6], ["M9", 245.0, 27.2], ["M9", 245.0, 28.8], ["M9", 245.0, 30.4], ["M9", 245.0, 32.0], ["M9", 245.0, 33.6], ["M9", 245.0, 35.2],
    ["M9", 285.0, 20.8], ["M9", 285.0, 22.4], ["M9", 285.0, 24.0], ["M9", 285.0, 25.6], ["M9", 285.0, 27.2], ["M9", 285.0, 28.8], ["M9", 285.0, 30.4], ["M9", 285.0, 32.0], ["M9", 285.0, 33.6], ["M9", 285.0, 35.2],
    ["M9", 295.0, 20.8], ["M9", 295.0, 22.4], ["M9", 295.0, 24.0], ["M9", 295.0, 25.6], ["M9", 295.0, 27.2], ["M9", 295.0, 28.8], ["M9", 295.0, 30.4], ["M9", 295.0, 32.0], ["M9", 295.0, 33.6], ["M9", 295.0, 35.2],
    ["M9", 335.0, 20.8], ["M9", 335.0, 22.4], ["M9", 335.0, 24.0], ["M9", 335.0, 25.6], ["M9", 335.0, 27.2], ["M9", 335.0, 28.8], ["M9", 335.0, 30.4], ["M9", 335.0, 32.0], ["M9", 335.0, 33.6], ["M9", 335.0, 35.2],
    ["M9", 345.0, 20.8], ["M9", 345.0, 22.4], ["M9", 345.0, 24.0], ["M9", 345.0, 25.6], ["M9", 345.0, 27.2], ["M9", 345.0, 28.8], ["M9", 345.0, 30.4], ["M9", 345.0, 32.0], ["M9", 345.0, 33.6], ["M9", 345.0, 35.2],
    ["M9", 35.0, 70.8], ["M9", 35.0, 72.4], ["M9", 35.0, 74.0], ["M9", 35.0, 75.6], ["M9", 35.0, 77.2], ["M9", 35.0, 78.8], ["M9", 35.0, 80.4], ["M9", 35.0, 82.0], ["M9", 35.0, 83.6], ["M9", 35.0, 85.2],
    ["M9", 45.0, 70.8], ["M9", 45.0, 72.4], ["M9", 45.0, 74.0], ["M9", 45.0, 75.6], ["M9", 45.0, 77.2], ["M9", 45.0, 78.8], ["M9", 45.0, 80.4], ["M9", 45.0, 82.0], ["M9", 45.0, 83.6], ["M9", 45.0, 85.2],
    ["M9", 85.0, 70.8], ["M9", 85.0, 72.4], ["M9", 85.0, 74.0], ["M9", 85.0, 75.6], ["M9", 85.0, 77.2], ["M9", 85.0, 78.8], ["M9", 85.0, 80.4], ["M9", 85.0, 82.0], ["M9", 85.0, 83.6], ["M9", 85.0, 85.2],
    ["M9", 95.0, 70.8], ["M9", 95.0, 72.4], ["M9", 95.0, 74.0], ["M9", 95.0, 75.6], ["M9", 95.0, 77.2], ["M9", 95.0, 78.8], ["M9", 95.0, 80.4], ["M9", 95.0, 82.0], ["M9", 95.0, 83.6], ["M9", 95.0, 85.2],
    ["M9", 135.0, 70.8], ["M9", 135.0, 72.4], ["M9", 135.0, 74.0], ["M9", 135.0, 75.6], ["M9", 135.0, 77.2], ["M9", 135.0, 78.8], ["M9", 135.0, 80.4], ["M9", 135.0, 82.0], ["M9", 135.0, 83.6], ["M9", 135.0, 85.2],
    ["M9", 145.0, 70.8], ["M9", 145.0, 72.4], ["M9", 145.0, 74.0], ["M9", 145.0, 75.6], ["M9", 145.0, 77.2], ["M9", 145.0, 78.8], ["M9", 145.0, 80.4], ["M9", 145.0, 82.0], ["M9", 145.0, 83.6], ["M9", 145.0, 85.2],
    ["M9", 185.0, 70.8], ["M9", 185.0, 72.4], ["M9", 185.0, 74.0], ["M9", 185.0, 75.6], ["M9", 185.0, 77.2], ["M9", 185.0, 78.8], ["M9", 185.0, 80.4], ["M9", 185.0, 82.0], ["M9", 185.0, 83.6], ["M9", 185.0, 85.2],
    ["M9", 195.0, 70.8], ["M9", 195.0, 72.4], ["M9", 195.0, 74.0], ["M9", 195.0, 75.6], ["M9", 195.0, 77.2], ["M9", 195.0, 78.8], ["M9", 195.0, 80.4], ["M9", 195.0, 82.0], ["M9", 195.0, 83.6], ["M9", 195.0, 85.2],
    ["M9", 235.0, 70.8], ["M9", 235.0, 72.4], ["M9", 235.0, 74.0], ["M9", 235.0, 75.6], ["M9", 235.0, 77.2], ["M9", 235.0, 78.8], ["M9", 235.0, 80.4], ["M9", 235.0, 82.0], ["M9", 235.0, 83.6], ["M9", 235.0, 85.2],
    ["M9", 245.0, 70.8], ["M9", 245.0, 72.4], ["M9", 245.0, 74.0], ["M9", 245.0, 75.6], ["M9", 245.0, 77.2], ["M9", 245.0, 78.8], ["M9", 245.0, 80.4], ["M9", 245.0, 82.0], ["M9", 245.0, 83.6], ["M9", 245.0, 85.2],
    ["M9", 285.0, 70.8], ["M9", 285.0, 72.4], ["M9", 285.0, 74.0], ["M9", 285.0, 75.6], ["M9", 285.0, 77.2], ["M9", 285.0, 78.8], ["M9", 285.0, 80.4], ["M9", 285.0, 82.0], ["M9", 285.0, 83.6], ["M9", 285.0, 85.2],
    ["M9", 295.0, 70.8], ["M9", 295.0, 72.4], ["M9", 295.0, 74.0], ["M9", 295.0, 75.6], ["M9", 295.0, 77.2], ["M9", 295.0, 78.8], ["M9", 295.0, 80.4], ["M9", 295.0, 82.0], ["M9", 295.0, 83.6], ["M9", 295.0, 85.2],
    ["M9", 335.0, 70.8], ["M9", 335.0, 72.4], ["M9", 335.0, 74.0], ["M9", 335.0, 75.6], ["M9", 335.0, 77.2], ["M9", 335.0, 78.8], ["M9", 335.0, 80.4], ["M9", 335.0, 82.0], ["M9", 335.0, 83.6], ["M9", 335.0, 85.2],
    ["M9", 345.0, 70.8], ["M9", 345.0, 72.4], ["M9", 345.0, 74.0], ["M9", 345.0, 75.6], ["M9", 345.0, 77.2], ["M9", 345.0, 78.8], ["M9", 345.0, 80.4], ["M9", 345.0, 82.0], ["M9", 345.0, 83.6], ["M9", 345.0, 85.2],
    ["M9", 35.0, 120.8], ["M9", 35.0, 122.4], ["M9", 35.0, 124.0], ["M9", 35.0, 125.6], ["M9", 35.0, 127.2], ["M9", 35.0, 128.8], ["M9", 35.0, 130.4], ["M9", 35.0, 132.0], ["M9", 35.0, 133.6], ["M9", 35.0, 135.2],
    ["M9", 45.0, 120.8], ["M9", 45.0, 122.4], ["M9", 45.0, 124.0], ["M9", 45.0, 125.6], ["M9", 45.0, 127.2], ["M9", 45.0, 128.8], ["M9", 45.0, 130.4], ["M9", 45.0, 132.0], ["M9", 45.0, 133.6], ["M9", 45.0, 135.2],
    ["M9", 85.0, 120.8], ["M9", 85.0, 122.4], ["M9", 85.0, 124.0], ["M9", 85.0, 125.6], ["M9", 85.0, 127.2], ["M9", 85.0, 128.8], ["M9", 85.0, 130.4], ["M9", 85.0, 132.0], ["M9", 85.0, 133.6], ["M9", 85.0, 135.2],
    ["M9", 95.0, 120.8], ["M9", 95.0, 122.4], ["M9", 95.0, 124.0], ["M9", 95.0, 125.6], ["M9", 95.0, 127.2], ["M9", 95.0, 128.8], ["M9", 95.0, 130.4], ["M9", 95.0, 132.0], ["M9", 95.0, 133.6], ["M9", 95.0, 135.2],
    ["M9", 135.0, 120.8], ["M9", 135.0, 122.4], ["M9", 135.0, 124.0], ["M9", 135.0, 125.6], ["M9", 135.0, 127.2], ["M9", 135.0, 128.8], ["M9", 135.0, 130.4], ["M9", 135.0, 132.0], ["M9", 135.0, 133.6], ["M9", 135.0, 135.2],
    ["M9", 145.0, 120.8], ["M9", 145.0, 122.4], ["M9", 145.0, 124.0], ["M9", 145.0, 125.6], ["M9", 145.0, 127.2], ["M9", 145.0, 128.8], ["M9", 145.0, 130.4], ["M9", 145.0, 132.0], ["M9", 145.0, 133.6], ["M9", 145.0, 135.2],
    ["M9", 185.0, 120.8], ["M9", 185.0, 122.4], ["M9", 185.0, 124.0], ["M9", 185.0, 125.6], ["M9", 185.0, 127.2], ["M9", 185.0, 128.8], ["M9", 185.0, 130.4], ["M9", 185.0, 132.0], ["M9", 185.0, 133.6], ["M9", 185.0, 135.2],
    ["M9", 195.0, 120.8], ["M9", 195.0, 122.4], ["M9", 195.0, 124.0], ["M9", 195.0, 125.6], ["M9", 195.0, 127.2], ["M9", 195.0, 128.8], ["M9", 195.0, 130.4], ["M9", 195.0, 132.0], ["M9", 195.0, 133.6], ["M9", 195.0, 135.2],
    ["M9", 235.0, 120.8], ["M9", 235.0, 122.4], ["M9", 235.0, 124.0], ["M9", 235.0, 125.6], ["M9", 235.0, 127.2], ["M9", 235.0, 128.8], ["M9", 235.0, 130.4], ["M9", 235.0, 132.0], ["M9", 235.0, 133.6], ["M9", 235.0, 135.2],
    ["M9", 245.0, 120.8], ["M9", 245.0, 122.4], ["M9", 245.0, 124.0], ["M9", 245.0, 125.6], ["M9", 245.0, 127.2], ["M9", 245.0, 128.8], ["M9", 245.0, 130.4], ["M9", 245.0, 132.0], ["M9", 245.0, 133.6], ["M9", 245.0, 135.2],
    ["M9", 285.0, 120.8], ["M9", 285.0, 122.4], ["M9", 285.0, 124.0], ["M9", 285.0, 125.6], ["M9", 285.0, 127.2], ["M9", 285.0, 128.8], ["M9", 285.0, 130.4], ["M9", 285.0, 132.0], ["M9", 285.0, 133.6], ["M9", 285.0, 135.2],
    ["M9", 295.0, 120.8], ["M9", 295.0, 122.4], ["M9", 295.0, 124.0], ["M9", 295.0, 125.6], ["M9", 295.0, 127.2], ["M9", 295.0, 128.8], ["M9", 295.0, 130.4], ["M9", 295.0, 132.0], ["M9", 295.0, 133.6], ["M9", 295.0, 135.2],
    ["M9", 335.0, 120.8], ["M9", 335.0, 122.4], ["M9", 335.0, 124.0], ["M9", 335.0, 125.6], ["M9", 335.0, 127.2], ["M9", 335.0, 128.8], ["M9", 335.0, 130.4], ["M9", 335.0, 132.0], ["M9", 335.0, 133.6], ["M9", 335.0, 135.2],
    ["M9", 345.0, 120.8], ["M9", 345.0, 122.4], ["M9", 345.0, 124.0], ["M9", 345.0, 125.6], ["M9", 345.0, 127.2], ["M9", 345.0, 128.8], ["M9", 345.0, 130.4], ["M9", 345.0, 132.0], ["M9", 345.0, 133.6], ["M9", 345.0, 135.2],
]

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros

[[macro]]
name = "fakeram_256x128"

# Scan

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout"

# Port drive and load, and the scan ports' budgets

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3367]
output_ns = [0.0, 0.3367]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Crossings between pix_clk and cfg_clk

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.commit_acknowledge", "u_regport.commit_request", "u_regport.error_acknowledge", "u_regport.error_request"]
reason = "commit and raster error handshakes; each request is a level held until its synchronized acknowledge returns"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_pix_reset_sync.first_stage"]
reason = "pixel reset pin, asserted asynchronously"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.first_stage"]
reason = "register port reset pin, asserted asynchronously"

[[crossing]]
scheme = "qualified"
from = ["u_regport.control_working", "u_parameter_bank.g_sim_table[*].word_working", "u_parameter_bank.sim_shift_working", "u_parameter_bank.g_decay[*].level_working", "u_curves.u_curve_bank.g_curve[*].g_knot[*].knot_working"]
to = ["u_regport.control_shadow", "u_parameter_bank.sim_table_shadow", "u_parameter_bank.sim_shift_shadow", "u_parameter_bank.decay_shadow", "u_curves.u_curve_bank.g_curve[*].curve_shadow"]
reason = "working registers are held while a commit is pending, and the shadows load only at a frame start that sees the synchronized commit request"
