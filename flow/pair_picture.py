# ==========================================================================
# pair_picture.py: routed pictures of both blocks side by side
# ==========================================================================

# Both pictures are drawn at the same microns per pixel, so placing them
# side by side on their south edges keeps them to scale.

import klayout.lay as lay

GAP = 24
BACKGROUND = 0xFFFFFFFF

pictures = [lay.PixelBuffer.read_png(path) for path in picture_files.split()]
width = sum(picture.width() for picture in pictures) + GAP * (len(pictures) - 1)
height = max(picture.height() for picture in pictures)

out = lay.PixelBuffer(width, height)
out.fill(BACKGROUND)
left = 0
for picture in pictures:
    top = height - picture.height()
    for y in range(picture.height()):
        for x in range(picture.width()):
            out.set_pixel(left + x, top + y, picture.pixel(x, y))
    left += picture.width() + GAP
out.write_png(out_file)
print(f"pair_picture: {width} x {height} pixels, {out_file}")
